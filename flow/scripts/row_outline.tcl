# Row partition outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure macros and cells
# Flops are counted at the size of their scan twins, since scan_swap.tcl
# replaces them after the floorplan.
set macro_count 0
set macro_area 0.0
set cell_area 0.0
set scan_delta 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_delta [expr {$scan_delta + $twin_area - $area}]
  }
}
if {$macro_count == 0 || $macro_count % 2} {
  utl::error FLW 901 "Row outline: expected two equal banks of macros, found $macro_count."
}
utl::info FLW 902 [format "Row outline: %d macros, %.0f um2; cells %.0f um2 + %.0f um2 scan = %.0f um2 now, %.0f um2 planned (ROW_CELL_AREA)." \
  $macro_count $macro_area $cell_area $scan_delta [expr {$cell_area + $scan_delta}] $::env(ROW_CELL_AREA)]

# Size the core
# Columns A and B hold the first half of the words, C and D the rest. The
# bands and the control strip share the free area, the strip taking
# ROW_STRIP_SHARE of it, so the core width follows from the area.
set words [expr {$macro_count / 2}]
set column_height [expr {(($words + 1) / 2) * $macro_height}]
set core_area [expr {($::env(ROW_CELL_AREA) + $macro_area) / $::env(ROW_UTILIZATION)}]
set free_area [expr {$core_area - $macro_area}]
set core_width [expr {($core_area - $::env(ROW_STRIP_SHARE) * $free_area) / $column_height}]
set core_height [expr {$core_area / $core_width}]

# Snap to the placement grid
# Core width is a whole number of sites and core height of row pairs.
set site_width 0.054
set row_height 0.27
set margin 1.08
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]

# Place the die on the M6 grid
# M6 tracks lie at 0.016 + 0.064 k. A height of 0.032 + 0.128 k keeps them on
# the top's tracks for R0 and MX copies alike and puts a track at mid-height.
set die_width [expr {ceil(($core_width + 2 * $margin) / 0.432) * 0.432}]
set die_height [expr {ceil(($core_height + 2 * $margin - 0.032) / 0.128) * 0.128 + 0.032}]
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
unset -nocomplain ::env(CORE_UTILIZATION)
utl::info FLW 903 [format "Row outline: core %.3f x %.3f um (%.0f um2 for %.0f um2 at %.2f), die %s." \
  $core_width $core_height [expr {$core_width * $core_height}] $core_area $::env(ROW_UTILIZATION) $::env(DIE_AREA)]
