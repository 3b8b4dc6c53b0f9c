# Row partition macro columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

# Find the macros by bank and word
# Instance names keep the escaped brackets of their generate blocks.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.g_word\\?\[(\d+)\\?\]} [$inst getName] -> bank word]} {
    utl::error FLW 941 "Row macros: [$inst getName] has no bank and word in its name."
  }
  dict set macros $bank $word $inst
  set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}
set words [dict size [dict get $macros 0]]
if {[dict size $macros] != 2 || [dict size [dict get $macros 1]] != $words} {
  utl::error FLW 942 "Row macros: expected two banks of equal size."
}
set upper [expr {($words + 1) / 2}]

# Set out the columns
# West to east: A (bank 0, lower words, pins east), band, B (bank 1, lower
# words, pins west), C (bank 0, upper words, pins east) back to back with B,
# band, D (bank 1, upper words, pins west). The macro pins are on the west
# edge in R0, so A and C are mirrored (MY).
set band_width [expr {($core_ux - $core_lx - 4 * $macro_width) / 2.0}]
set site 0.054
set column_a $core_lx
set column_b [expr {round(($core_lx + $macro_width + $band_width) / $site) * $site}]
set column_c [expr {$column_b + $macro_width}]
set column_d [expr {$core_ux - $macro_width}]
set columns [list \
  [list 0 0 $upper $column_a MY] \
  [list 1 0 $upper $column_b R0] \
  [list 0 $upper $words $column_c MY] \
  [list 1 $upper $words $column_d R0]]

# Stack each column from the south edge
# Word 0, with the tag, bitmap and total, lies next to the control strip, and
# the shorter columns C and D leave their spare height next to the strip too.
# Macro origins lie on the M4 pitch, so their pins fall on M4 tracks.
set base [expr {ceil($core_ly / 0.048) * 0.048}]
foreach column $columns {
  lassign $column bank first last x orient
  for {set word $first} {$word < $last} {incr word} {
    set inst [dict get $macros $bank $word]
    set level [expr {$last - 1 - $word}]
    set y [expr {$base + $level * $macro_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
  }
}
utl::info FLW 943 [format "Row macros: %d words in columns of %d and %d, bands %.2f um wide." \
  $words $upper [expr {$words - $upper}] $band_width]
