# Top level row placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# Find the rows by instance number
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sps_row"} continue
  if {![regexp {^u_row(\d)$} [$inst getName] -> number]} {
    utl::error FLW 1011 "Top rows: [$inst getName] is no u_rowN."
  }
  dict set rows $number $inst
  set row_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set row_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

# Set out the array
# u_row0 to u_row3 stand north, west to east, mirrored about the x axis so
# that their pins face the spine; u_row4 to u_row7 stand south in R0.
source flow/scripts/top_plan.tcl
set plan [top_plan $core_lx $core_ly $row_width $row_height]
dict with plan {}
dict for {number inst} $rows {
  set column [expr {$number % 4}]
  set x [expr {$west_x + $column * $step}]
  if {$number < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}
utl::info FLW 1012 [format "Top rows: spine from %.3f to %.3f um, columns every %.3f um from %.3f um." \
  [expr {$south_y + $row_height}] $north_y $step $west_x]
