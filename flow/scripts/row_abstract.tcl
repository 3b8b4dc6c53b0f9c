# Row partition abstract

# Load one corner
# Each corner's view is written in a session of its own, so that the fast
# view keeps the fast clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 981 "Row abstract: write one corner a session, not $::env(CORNERS)."
}

# Timing view
# The SDC leaves the clock ports undriven, since the top drives them.
# A routed row's view carries its clock tree, so the clocks are propagated.
set ::sps_abstract 1
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(SPS_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
file mkdir $::env(ABSTRACT_DIR)
set lib $::env(ABSTRACT_DIR)/sps_row_$corner.lib
write_timing_model -library_name sps_row_$corner $lib

# Limit the slew at the row's inputs
source flow/scripts/input_slew_limit.tcl
set kit_libs [lsearch -all -inline -glob $::env(LIB_FILES) *asap7sc7p5t*]
if {![llength $kit_libs]} {
  utl::error FLW 984 "Row abstract: no standard cell Liberty in LIB_FILES."
}
set limit [kit_max_transition $kit_libs]
set pins [limit_input_transition $lib $limit]
utl::info FLW 982 "Row abstract: $lib, $pins input pins and buses limited to $limit ps."
if {$corner ne "slow"} { exit 0 }

# LEF pins from the database
set raw $::env(ABSTRACT_DIR)/sps_row_pins.lef
write_abstract_lef $raw
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Open intervals of M6
# The top keeps the tracks of each band, with room for their spacing, and
# reaches the supply straps and the clock pin from M7.
set m6 [[[ord::get_db] getTech] findLayer M6]
set open {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6 || [$box getDX] != [[$block getDieArea] dx]} continue
  lappend open [list [expr {[$box yMin] / double($dbu) - 0.016}] [expr {[$box yMax] / double($dbu) + 0.016}]]
}
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m6} continue
      lappend open [list [expr {[$box yMin] / double($dbu) - 0.032}] [expr {[$box yMax] / double($dbu) + 0.032}]]
    }
  }
}
source flow/scripts/row_clock_window.tcl
lassign [clock_window $block] clock_x1 clock_y1 clock_x2 clock_y2
set clock_x1 [expr {$clock_x1 / double($dbu)}]
set clock_y1 [expr {$clock_y1 / double($dbu)}]
set clock_x2 [expr {$clock_x2 / double($dbu)}]
set clock_y2 [expr {$clock_y2 / double($dbu)}]

# Merge the open intervals and take the rest as obstruction
set merged {}
foreach interval [lsort -real -index 0 $open] {
  lassign $interval low high
  if {[llength $merged] && $low <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged [list $low $high]
  }
}
set m6_rects {}
set bottom 0.0
foreach interval [concat $merged [list [list $height $height]]] {
  lassign $interval low high
  if {$low > $bottom} {
    if {$clock_y1 >= $bottom && $clock_y2 <= $low} {
      lappend m6_rects [list 0 $bottom $width $clock_y1] [list 0 $clock_y2 $width $low]
      lappend m6_rects [list 0 $clock_y1 $clock_x1 $clock_y2] [list $clock_x2 $clock_y1 $width $clock_y2]
    } else {
      lappend m6_rects [list 0 $bottom $width $low]
    }
  }
  set bottom [expr {max($bottom, $high)}]
}

# Write the abstract
# M1 to M4 and their vias are the partition's alone; M5 too, but for the
# pin ends along the north edge.
set file [open $raw r]
set text [read $file]
close $file

# The partition's own M5 in the strip of pin ends
# The strip is open to the top's router, but the partition's router also
# uses it between the pins: in the build of 558b705 a row wire reached
# 0.173 um from the edge, the top's router ended a wire 2 nm from it, and
# sign-off's DRC failed M5.S.2. The occupied M5 that the raw abstract gives
# in the strip is kept as obstruction, so the top keeps its spacing there.
set strip [expr {$height - 0.288 - 0.048}]
set obs [string range $text [string first "  OBS" $text] end]
# A placed row has no M5 yet; a routed one always has.
set m5_start [string first "LAYER M5 ;" $obs]
if {$m5_start < 0 && $routed} {
  utl::error FLW 985 "Row abstract: the raw abstract of the routed row has no M5 obstruction."
}
set m5_text ""
if {$m5_start >= 0} {
  set m5_text [string range $obs [expr {$m5_start + 10}] end]
  set m5_end [string first "LAYER" $m5_text]
  if {$m5_end >= 0} { set m5_text [string range $m5_text 0 [expr {$m5_end - 1}]] }
}
# Each shape is cut to the strip and kept 40 nm (M5's spacing) clear of
# the pins beside it, whose own wires it may include, so that the top's
# wire on a pin never meets the obstruction.
set m5 [[[ord::get_db] getTech] findLayer M5]
set pin_windows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m5} continue
      lappend pin_windows [list [expr {[$box xMin] / double($dbu) - 0.040}] [expr {[$box xMax] / double($dbu) + 0.040}]]
    }
  }
}
set pin_windows [lsort -real -index 0 $pin_windows]
set shapes 0
set strip_rects {}
foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $m5_text] {
  if {$y2 <= $strip} continue
  incr shapes
  set y1 [expr {max($y1, $strip)}]
  set left $x1
  foreach window $pin_windows {
    lassign $window low high
    if {$high <= $left || $low >= $x2} continue
    if {$low > $left} { lappend strip_rects [list $left $y1 $low $y2] }
    set left [expr {max($left, $high)}]
  }
  if {$left < $x2} { lappend strip_rects [list $left $y1 $x2 $y2] }
}
if {![llength $pin_windows]} {
  utl::error FLW 987 "Row abstract: no M5 pin found."
}
utl::info FLW 986 "Row abstract: $shapes M5 shapes of the partition reach the strip of pin ends, [llength $strip_rects] obstructions there."

set text [string range $text 0 [expr {[string first "  OBS" $text] - 1}]]
append text "  OBS\n"
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4} {
  append text "    LAYER $layer ;\n" [format "      RECT 0 0 %.3f %.3f ;\n" $width $height]
}
append text "    LAYER M5 ;\n" [format "      RECT 0 0 %.3f %.3f ;\n" $width $strip]
foreach rect $strip_rects {
  append text [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$rect]
}
append text "    LAYER M6 ;\n"
foreach rect $m6_rects {
  append text [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$rect]
}
append text "  END\nEND sps_row\n\nEND LIBRARY\n"
set file [open $::env(ABSTRACT_DIR)/sps_row.lef w]
puts -nonewline $file $text
close $file
utl::info FLW 983 "Row abstract: $::env(ABSTRACT_DIR)/sps_row.lef, [llength $m6_rects] M6 obstructions."
