# Database from the spliced DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# Check the routing around the touched nets' pins
# This is the router's own checker, which also sees the corner spacing to
# held wires that the routing round did not keep.
set box {}
set listing [open $::env(ECO_NETS)]
foreach name [split [string trim [read $listing]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 1313 "ECO: $name has no wire in the spliced design."
  }
  foreach iterm [$net getITerms] {
    set bounds [$iterm getBBox]
    set edges [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {$box eq ""} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
}
close $listing
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
  [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
drt::check_drc -box $box -output_file $::env(ECO_CHECK_REPORT) -marker_name eco
utl::info FLW 1314 "ECO: [[$block findMarkerCategory eco] getMarkerCount] markers around the touched nets"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 1312 "ECO: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
