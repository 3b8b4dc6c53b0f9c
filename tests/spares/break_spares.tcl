# Spare group fault for the bad-input test

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set group [lindex $::env(SPARE_GROUP) 0]
proc spare {role} {
  upvar block block group group
  set inst [$block findInst [format spare_%02d_%s $group $role]]
  if {$inst eq "NULL"} {
    puts "break_spares: no spare $role in group $group"
    exit 1
  }
  return $inst
}

# Free the group's tie nets
# A cell on a dont_touch net cannot be disconnected or removed (ODB-0372).
foreach suffix {low high} {
  [$block findNet [format spare_%02d_%s $group $suffix]] setDoNotTouch 0
}

# Break one group
switch $::env(SPARE_FAULT) {
  missing_gate {
    set inst [spare nand2_1]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  gate_free { [spare or4_2] setDoNotTouch 0 }
  unpowered {
    set inst [spare xor2]
    $inst setDoNotTouch 0
    [$inst findITerm VDD] disconnect
    $inst setDoNotTouch 1
  }
  flop_frozen { [spare flop] setDoNotTouch 1 }
  flop_gated {
    # Clock the flop from a clock gate's output
    foreach gate [$block getInsts] {
      if {[string match ICG* [[$gate getMaster] getName]]} break
    }
    set term [[spare flop] findITerm CLK]
    $term disconnect
    $term connect [[$gate findITerm GCLK] getNet]
  }
  flop_unchained {
    # Join the flop's neighbours in the chain around it
    set flop [spare flop]
    set input [[$flop findITerm SI] getNet]
    set output [[$flop findITerm QN] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
  }
  group_removed {
    foreach inst [$block getInsts] {
      if {[string match [format spare_%02d_* $group] [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
  }
  default {
    puts "break_spares: unknown fault $::env(SPARE_FAULT)"
    exit 1
  }
}
puts "break_spares: $::env(SPARE_FAULT) in group $group"
write_db $::env(SPARE_BAD_ODB)
exit 0
