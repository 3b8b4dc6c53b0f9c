# Hold-buffer and SLVT shares of a level

# Read the database named by SHARES_ODB
foreach name {SHARES_ODB SHARES_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "cell_shares: FAIL $name not set"
    exit 1
  }
}
if {![file readable $::env(SHARES_ODB)]} {
  puts "cell_shares: FAIL cannot read $::env(SHARES_ODB)"
  exit 1
}
read_db $::env(SHARES_ODB)
set level $::env(SHARES_LEVEL)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "cell_shares: FAIL the database holds [$block getName], not $level"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Count standard cells by area
# Fill, decap, tie and tap cells and hardened blocks are no logic. Hold
# repair names its buffers hold<N>. Spare cells (spare_*, ties included) are
# a class of their own and stay out of the other counts.
set cells 0
set slvt 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match spare_* [$inst getName]] && ![$master isBlock]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $cell_area}]
    continue
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(FILLER|FILL|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {!$cells} {
  puts "cell_shares: $level: FAIL no standard cells counted"
  exit 1
}

# Judge the shares
# The hold-buffer and SLVT shares are of the design's own cells. The spare
# share is of all counted cells, and its limit is about twice what the
# grid gives a routed row.
set hold_share [expr {100.0 * $hold_area / $area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set spare_share [expr {100.0 * $spare_area / ($area + $spare_area)}]
puts [format "FIGURE %s.cells %d" $level $cells]
puts [format "FIGURE %s.cell_area_um2 %.1f" $level $area]
puts [format "FIGURE %s.hold_buffers %d" $level $hold_cells]
puts [format "FIGURE %s.hold_buffer_share_pct %.2f limit 8" $level $hold_share]
puts [format "FIGURE %s.slvt_share_pct %.2f limit 32" $level $slvt_share]
puts [format "FIGURE %s.spare_cells %d" $level $spare_cells]
puts [format "FIGURE %s.spare_share_pct %.2f limit 3" $level $spare_share]
set failures 0
foreach {name share limit detail} [list "hold-buffer share" $hold_share 8.0 \
    [format "%d buffers, %.1f of %.1f um2 of cell area" $hold_cells $hold_area $area] \
    "SLVT share" $slvt_share 32.0 [format "%d of %d cells" $slvt $cells] \
    "spare share" $spare_share 3.0 [format "%d spare cells, %.1f of %.1f um2" $spare_cells $spare_area [expr {$area + $spare_area}]]] {
  if {$share < $limit} {
    puts [format "cell_shares: %s: PASS %s %.2f%% (limit %.0f%%), %s" $level $name $share $limit $detail]
  } else {
    puts [format "cell_shares: %s: FAIL %s %.2f%% (limit %.0f%%), %s" $level $name $share $limit $detail]
    incr failures
  }
}
exit [expr {$failures ? 1 : 0}]
