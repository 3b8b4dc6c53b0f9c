# Hand-off netlists, pins, abstract and parasitics

source [file join [file dirname [info script]] common.tcl]
set level [require HANDOFF_LEVEL]
set out [require HANDOFF_OUT]
set odb [require_file HANDOFF_ODB]
file mkdir $out

progress "reading $odb"
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} { fail "$odb holds [$block getName], not $level" }
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Write the netlists
# The plain netlist leaves out taps, fillers and decaps, which have no
# Liberty cell; the netlist with supplies keeps every instance.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical || [$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd $out/$level.pg.v
progress "netlists $level.v and $level.pg.v, [llength $physical] physical-only cells left out of $level.v"

# List the pins with their side and layers
set channel [open $out/$level.pins.csv w]
puts $channel "pin,direction,use,layers,side,x_um,y_um,shapes"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set layers {}
  set shapes 0
  set sides {}
  set first {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} { lappend layers $layer }
      set side inside
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box yMax] >= [$die yMax]} { set side north }
      if {[$box getDX] >= [$die dx] || [$box getDY] >= [$die dy]} { set side across }
      if {$side ni $sides} { lappend sides $side }
      if {![llength $first]} {
        set first [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
  }
  if {!$shapes} { fail "pin [$bterm getName] has no shape" }
  puts $channel [format "%s,%s,%s,%s,%s,%.3f,%.3f,%d" [$bterm getName] [string tolower [$bterm getIoType]] \
    [string tolower [$bterm getSigType]] [join $layers " "] [join $sides " "] {*}$first $shapes]
}
close $channel
progress "pin table $level.pins.csv, [llength [$block getBTerms]] pins"

# Write the abstract
# write_abstract_lef bloats each layer to the extent of its shapes, which
# stops about 1 um short of the outline on the east and north edges. The
# obstructions are widened to the whole outline, so that nothing of the
# chip is routed across the block.
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF)} {
  set raw [file join [require HANDOFF_WORK] $level.raw.lef]
  write_abstract_lef -bloat_occupied_layers $raw
  set channel [open $raw r]
  set text [read $channel]
  close $channel
  file delete $raw
  set obs [string first "  OBS" $text]
  if {$obs < 0} { fail "write_abstract_lef wrote no obstructions" }
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set widened [regsub -all {RECT\s+0 0 [0-9.]+ [0-9.]+ ;} [string range $text $obs end] \
    [format "RECT  0 0 %.3f %.3f ;" $width $height]]
  set file [open $out/$level.lef w]
  puts -nonewline $file "[string range $text 0 [expr {$obs - 1}]]$widened"
  close $file
  progress "abstract $level.lef, obstructions on [regexp -all {LAYER M\d ;} $widened] metal layers"
}

# Extract the parasitics once and write them for each corner
# The kit has one rule set, so every corner carries the same parasitics.
if {[info exists ::env(HANDOFF_RULES)] && $::env(HANDOFF_RULES) ne ""} {
  set rules [require_file HANDOFF_RULES]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set raw [file join [require HANDOFF_WORK] $level.raw.spef]
  write_spef $raw
  foreach corner {SS TT FF} {
    set source [open $raw r]
    set target [open $out/$level.$corner.spef w]
    puts $target [gets $source]
    puts $target "// Extraction corner $corner of $level, OpenRCX with $rules (model 0) on $odb"
    puts $target "// The kit has one rule set, so the SS, TT and FF files hold the same parasitics."
    fcopy $source $target
    close $source
    close $target
  }
  file delete $raw
  progress "parasitics $level.SS.spef, $level.TT.spef and $level.FF.spef"
}

done
