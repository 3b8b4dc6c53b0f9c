# Spare group report

# Read the database
# The plan's settings come from the environment that the flow's make gives.
if {![info exists ::env(SPARE_ODB)] || ![file readable $::env(SPARE_ODB)]} {
  puts "spare_report: FAIL cannot read the database ([expr {[info exists ::env(SPARE_ODB)] ? $::env(SPARE_ODB) : {SPARE_ODB not set}}])"
  exit 1
}
read_db $::env(SPARE_ODB)
source flow/scripts/spare_plan.tcl
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "spare_report: $level from $::env(SPARE_ODB)"

proc verdict {name ok detail} {
  upvar #0 failures failures level level
  if {$ok} {
    puts "spare_report: $level: PASS $name: $detail"
  } else {
    puts "spare_report: $level: FAIL $name: $detail"
    incr failures
  }
}

proc first {items} {
  return [expr {[llength $items] ? "[llength $items], first [lindex $items 0]" : "none"}]
}

# Plan the groups again
if {[catch {spare_plan $block} zones]} {
  verdict "plan" 0 $zones
  exit 1
}
set planned 0
foreach zone $zones { incr planned [llength [lindex $zone 2]] }
set groups [spare_groups $block]
puts "spare_report: $level: $planned groups planned in [llength $zones] zones ([join [lmap zone $zones { llength [lindex $zone 2] }] { + }]), [dict size $groups] found"

# Count cells by master and area
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[spare_physical $master]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match spare_* [$inst getName]]} continue
  set spare_area [expr {$spare_area + $area}]
  incr spare_cells
  dict incr masters [$master getName]
}
foreach name [lsort [dict keys $masters]] {
  puts [format "spare_report: %s: %-22s %4d" $level $name [dict get $masters $name]]
}

# Check each group's contents and marks
set incomplete {}
set touchable {}
set frozen_flops {}
set flops {}
dict for {group roles} $groups {
  foreach fault [spare_incomplete $roles] { lappend incomplete "group $group: $fault" }
  dict for {role insts} $roles {
    foreach inst $insts {
      if {$role eq "flop"} {
        lappend flops $inst
        if {[$inst isDoNotTouch]} { lappend frozen_flops [$inst getName] }
      } elseif {![$inst isDoNotTouch]} {
        lappend touchable [$inst getName]
      }
    }
  }
}
verdict "groups" [expr {[dict size $groups] == $planned && ![llength $incomplete]}] \
  "[dict size $groups] of $planned planned, incomplete: [first $incomplete]"
verdict "gates dont_touch" [expr {![llength $touchable]}] "gates and ties without dont_touch: [first $touchable]"
verdict "flops free" [expr {[llength $flops] && ![llength $frozen_flops]}] \
  "[llength $flops] flops, with dont_touch: [first $frozen_flops]"

# Check the supply pins
# global_connect skips dont_touch cells, so a spare left off the supplies
# stays off them.
set unpowered {}
dict for {group roles} $groups {
  dict for {role insts} $roles {
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
verdict "supplies" [expr {![llength $unpowered]}] "supply pins on no net: [first $unpowered]"

# Trace each spare flop's clock to the clk port
# The trace passes buffers and inverters only, so a gated or foreign clock
# fails, and an odd number of inversions fails too.
set off_clock {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  set source ""
  while {$net ne "NULL"} {
    set port [lmap bterm [$net getBTerms] { $bterm getName }]
    if {[llength $port]} { set source "port $port"; break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { set source "undriven net [$net getName]"; break }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $cell]} { set source "$cell [[$driver getInst] getName]"; break }
    if {[string match INV* $cell]} { incr inversions }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$source ne "port clk" || $inversions % 2} { lappend off_clock "[$inst getName] from $source" }
}
verdict "flop clocks" [expr {[llength $flops] && ![llength $off_clock]}] "flops not clocked by clk: [first $off_clock]"

# Walk both chains back from scan_out
# At the top a row's chain is stepped over from its scan_out pin to its
# scan_in pin. Chain 0 is the clk chain.
set chain_of {}
foreach chain {0 1} {
  set term [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set steps 0
  while {$net ne "NULL" && [incr steps] < 200000} {
    set input 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set input 1 }
    }
    if {$input} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match SDFH* $cell]} {
      dict set chain_of [$inst getName] $chain
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_out\[$chain\]"} {
      set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    } else {
      break
    }
  }
}
set unchained {}
foreach inst $flops {
  set name [$inst getName]
  if {![dict exists $chain_of $name]} {
    lappend unchained "$name on no chain"
  } elseif {[dict get $chain_of $name] != 0} {
    lappend unchained "$name on chain [dict get $chain_of $name]"
  }
}
verdict "flop chains" [expr {[llength $flops] && ![llength $unchained]}] "flops off the clk chain: [first $unchained]"

# Measure the reach of the groups
set centres [lmap {group roles} $groups { spare_centre $roles }]
set results [spare_reach $block $zones $centres]
set worst 0.0
foreach zone $zones result $results {
  lassign $result distance cells name limit
  if {$zone eq ""} {
    puts [format "spare_report: %s: %d cells in no zone, farthest %.1f um from a group (%s), not judged" \
      $level $cells $distance [expr {$name eq "" ? "-" : $name}]]
    continue
  }
  lassign [lindex $zone 0] x0 y0 x1 y1
  set worst [expr {max($worst, $distance)}]
  verdict "reach" [expr {$cells == 0 || $distance <= $limit}] [format \
    "zone (%.1f, %.1f) to (%.1f, %.1f): %d cells, farthest %.2f um from a group (%s), limit %s um" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    $cells $distance [expr {$name eq "" ? "-" : $name}] $limit]
}

# Figures
puts [format "FIGURE %s.spare_groups %d" $level [dict size $groups]]
puts [format "FIGURE %s.spare_cells %d" $level $spare_cells]
puts [format "FIGURE %s.spare_area_um2 %.2f" $level $spare_area]
puts [format "FIGURE %s.spare_share_pct %.2f of %.1f um2" $level [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] $cell_area]
puts [format "FIGURE %s.spare_reach_um %.2f" $level $worst]

if {$failures} {
  puts "spare_report: $level: FAIL $failures checks"
  exit 1
}
puts "spare_report: $level: PASS"
exit 0
