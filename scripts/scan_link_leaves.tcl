# Scan links across clock leaves

# Read the routed level named by LINKS_ODB
if {![info exists ::env(LINKS_ODB)]} {
  puts "scan_link_leaves: FAIL set LINKS_ODB to a routed database"
  exit 1
}
read_db $::env(LINKS_ODB)
set block [ord::get_db_block]

# Return the instance that drives a flop's clock pin
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Walk back from a net through buffers to the flop that drives it
proc launching_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "*DFF*" $master] || [string match "SDF*" $master]} {
      return [list $inst $depth]
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [launching_flop [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [list "" $depth]
}

# Count links and the buffers on them, split by leaf
set links 0
set crossing 0
set crossing_buffers 0
set local_buffers 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  lassign [launching_flop [$scan_in getNet] 0] source depth
  if {$source eq ""} {
    continue
  }
  incr links
  if {[clock_leaf $source] ne [clock_leaf $inst]} {
    incr crossing
    incr crossing_buffers $depth
  } else {
    incr local_buffers $depth
  }
}

if {$links == 0} {
  puts "scan_link_leaves: FAIL no scan link found in $::env(LINKS_ODB)"
  exit 1
}
puts "scan_link_leaves: $links links, $crossing between clock leaves with $crossing_buffers buffers, [expr {$links - $crossing}] within a leaf with $local_buffers buffers"
