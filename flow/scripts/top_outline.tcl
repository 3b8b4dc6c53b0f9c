# Top level outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the rows and the top's own cells
set rows 0
set cell_area 0.0
set scan_delta 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sps_row"} {
    incr rows
    set row_width [expr {[$master getWidth] / double($dbu)}]
    set row_height [expr {[$master getHeight] / double($dbu)}]
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_delta [expr {$scan_delta + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}
if {$rows != 8} {
  utl::error FLW 1001 "Top outline: expected eight rows, found $rows."
}

# Size the die
source flow/scripts/top_plan.tcl
set margin 1.08
set plan [top_plan $margin $margin $row_width $row_height]
dict with plan {}
set die_width [expr {ceil(($east_x + $edge + $margin) / 0.432) * 0.432}]
set die_height [expr {ceil(($top_y + $edge + $margin) / 0.54) * 0.54}]
set core_width [expr {floor(($die_width - 2 * $margin) / 0.054) * 0.054}]
set core_height [expr {floor(($die_height - 2 * $margin) / 0.54) * 0.54}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

# Report the use of the free area
set free [expr {$core_width * $core_height - 8 * $row_width * $row_height}]
utl::info FLW 1002 [format "Top outline: cells %.0f um2 + %.0f um2 scan = %.0f um2 now, %.0f um2 planned (TOP_CELL_AREA)." \
  $cell_area $scan_delta [expr {$cell_area + $scan_delta}] $::env(TOP_CELL_AREA)]
utl::info FLW 1003 [format "Top outline: die %s, spine %.3f um, channels %.2f um, %.0f um2 free for %.0f%% of cells." \
  $::env(DIE_AREA) $spine $channel $free [expr {100.0 * $::env(TOP_CELL_AREA) / $free}]]
