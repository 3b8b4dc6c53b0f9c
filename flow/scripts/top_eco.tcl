# Top ECO on the routed database: faster Vt on setup-short paths and slow slews

proc top_eco_twin {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master_name -> base flavour]} {
    return ""
  }
  set faster [dict get {R L L SL} $flavour]
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$faster]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Worst hold slack through a cell's outputs, at every corner
# This is the slack of whole paths, as sign-off reports it. A pin's own
# slack_min leaves out the clock reconvergence credit (15.3 ps on hold2900
# at FF) and can pick another launch path after a swap, so it rose on some
# swaps to a faster cell while the worst path through the cell fell.
proc top_eco_hold {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach corner {slow fast} {
      foreach pe [find_timing_paths -path_delay min -corner $corner -through $pin] {
        set slack [get_property $pe slack]
        if {$slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

proc top_eco_vt {setup_margin hold_margin max_swaps} {
  set block [ord::get_db_block]
  set swaps 0
  set kept {}
  set unfixed {}
  set log {}
  while {$swaps < $max_swaps} {
    # Read the paths before any other search: a path end is not valid after
    # the next one.
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set work {}
    foreach pe $ends {
      set endpoint [get_full_name [get_property $pe endpoint]]
      if {[dict exists $unfixed $endpoint]} {
        continue
      }
      set slack [get_property $pe slack]
      set cells {}
      set prev ""
      set first 1
      foreach point [get_property $pe points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$prev ne "" && [get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
          # The first cell is the launching register.
          if {$first} {
            set first 0
          } else {
            set cell [get_cells -of_objects $pin]
            lappend cells [list [get_full_name $cell] [expr {$arrival - $prev}] $cell]
          }
        }
        set prev $arrival
      }
      set work [list $endpoint $slack $cells]
      break
    }
    if {$work eq ""} {
      break
    }
    lassign $work endpoint slack cells

    # The slowest cell of the path that has a faster twin and was not tried
    set choice ""
    foreach entry [lsort -real -decreasing -index 1 $cells] {
      lassign $entry name delay cell
      if {[dict exists $kept $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set twin [top_eco_twin [[$inst getMaster] getName]]
      if {$twin ne ""} {
        set choice [list $name $delay $inst $twin $cell]
        break
      }
    }
    if {$choice eq ""} {
      dict set unfixed $endpoint $slack
      utl::warn FLW 1203 [format "Top ECO: no faster twin left on the path to %s (%.1f ps)." $endpoint $slack]
      continue
    }
    lassign $choice name delay inst twin cell
    set old [$inst getMaster]
    set hold_before [top_eco_hold $cell]
    $inst swapMaster $twin
    set hold_after [top_eco_hold $cell]
    dict set kept $name 1
    if {$hold_after < $hold_margin && $hold_after < $hold_before} {
      $inst swapMaster $old
      utl::info FLW 1204 [format "Top ECO: %s kept as %s, hold through it would fall from %.1f to %.1f ps." \
        $name [$old getName] $hold_before $hold_after]
      continue
    }
    incr swaps
    set line [format "%s %s -> %s (%.1f ps in the path), endpoint %s at %.1f ps, hold %.1f -> %.1f ps" \
      $name [$old getName] [$twin getName] $delay $endpoint $slack $hold_before $hold_after]
    lappend log [list $name [$old getName] [$twin getName] $line]
    utl::info FLW 1201 "Top ECO: $line"
  }
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  utl::info FLW 1202 [format "Top ECO: %d Vt swaps; worst setup %.1f ps (slow), worst hold %.1f ps (fast)." \
    $swaps $setup $hold]
  foreach endpoint [dict keys $unfixed] {
    utl::warn FLW 1205 [format "Top ECO: %s left at %.1f ps." $endpoint [dict get $unfixed $endpoint]]
  }
  return $log
}

# Faster Vt for the drivers of pins near the slew limit
# Detailed routing left a few long nets slower than the repair's estimate
# at global route (328.5 ps at one inverter input against 320 ps). Only the
# driver's flavour changes, so no wire moves.
proc top_eco_slew {target hold_margin} {
  set block [ord::get_db_block]
  set tried {}
  set log {}
  set over {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      lappend over [list $pin $slew]
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $over] {
    lassign $entry pin slew
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $tried $name]} {
      continue
    }
    dict set tried $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set old [$inst getMaster]
    set twin [top_eco_twin [$old getName]]
    if {$twin eq ""} {
      utl::warn FLW 1209 [format "Top ECO: %s at %.1f ps, and its driver %s has no faster twin." \
        [get_full_name $pin] $slew $name]
      continue
    }
    set hold_before [top_eco_hold $cell]
    $inst swapMaster $twin
    set hold_after [top_eco_hold $cell]
    if {$hold_after < $hold_margin && $hold_after < $hold_before} {
      $inst swapMaster $old
      utl::warn FLW 1209 [format "Top ECO: %s kept as %s for hold (%.1f to %.1f ps), %s stays at %.1f ps." \
        $name [$old getName] $hold_before $hold_after [get_full_name $pin] $slew]
      continue
    }
    set line [format "%s %s -> %s, slew at %s %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
      $name [$old getName] [$twin getName] [get_full_name $pin] $slew [get_property $pin slew_max] \
      $hold_before $hold_after]
    lappend log [list $name [$old getName] [$twin getName] $line]
    utl::info FLW 1210 "Top ECO: $line"
  }
  utl::info FLW 1211 [format "Top ECO: %d input pins over %.0f ps, %d drivers swapped." \
    [llength $over] $target [llength $log]]
  return $log
}

if {[info exists ::env(TOP_ECO_SEARCH)]} {
  # Search session
  # Extraction runs in this session alone and nothing is written from it:
  # its segments stay in the block, and a block written after them lost
  # wires in its DEF (9 MB less, some 26,000 routing and DRC markers).
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_1_fill.odb 6_1_fill.sdc
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set eco_spef $::env(OBJECTS_DIR)/6_eco.spef
  write_spef $eco_spef
  read_spef -corner slow $eco_spef
  read_spef -corner fast $eco_spef
  utl::info FLW 1200 [format "Top ECO: before, worst setup %.1f ps (slow), worst hold %.1f ps (fast)." \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
  set eco_log [top_eco_vt $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ECO_HOLD_MARGIN) $::env(TOP_ECO_MAX_SWAPS)]
  lappend eco_log {*}[top_eco_slew $::env(TOP_ECO_SLEW_PS) $::env(TOP_ECO_HOLD_MARGIN)]
  set eco_list [open $::env(TOP_ECO_SEARCH) w]
  foreach swap $eco_log {
    puts $eco_list [list [lindex $swap 0] [lindex $swap 1] [lindex $swap 2]]
  }
  close $eco_list
  set eco_report [open $::env(REPORTS_DIR)/6_eco.txt w]
  puts $eco_report "# Vt swaps of the top ECO stage (flow/scripts/top_eco.tcl)"
  foreach swap $eco_log {
    puts $eco_report [lindex $swap 3]
  }
  close $eco_report
} else {
  # Final report's session: search in a session of its own, then make the
  # swaps that it kept here, where the database is written
  set eco_list $::env(OBJECTS_DIR)/6_eco_swaps.txt
  file delete -force $eco_list $::env(REPORTS_DIR)/6_eco.txt
  exec env TOP_ECO_SEARCH=$eco_list [info nameofexecutable] -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) flow/scripts/top_eco.tcl >@ stdout 2>@ stderr
  if {![file exists $eco_list]} {
    utl::error FLW 1207 "Top ECO: the search wrote no list."
  }
  set eco_db [ord::get_db]
  set eco_block [ord::get_db_block]
  set eco_count 0
  set eco_file [open $eco_list]
  while {[gets $eco_file line] >= 0} {
    lassign $line name old new
    set inst [$eco_block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      utl::error FLW 1208 "Top ECO: $name is not a $old in this database."
    }
    $inst swapMaster [$eco_db findMaster $new]
    incr eco_count
  }
  close $eco_file
  utl::info FLW 1206 "Top ECO: $eco_count Vt swaps made in the routed database."
}
