# Row partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Order the north edge by interface
# The report chain and the ring run east to west through the rows, so their
# inputs lie east of the update bus and their outputs west of it.
set pin_groups {
  {ring_out_valid ring_out_data* {scan_out\[1\]}}
  {{scan_out\[0\]} chain_out_valid chain_out_data*}
  {scrub_done}
  {rst_n upd_valid upd_epoch upd_pos* upd_key*}
  {row_id*}
  {chain_in_valid chain_in_data* {scan_in\[0\]}}
  {scan_en}
  {{scan_in\[1\]} ring_clk ring_rst_n ring_in_valid ring_in_data*}
}

# Collect each group's terminals in bit order
proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
  return -1
}
set ordered {}
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    set matched {}
    foreach term [$block getBTerms] {
      if {[string match $pattern [$term getName]]} { lappend matched [$term getName] }
    }
    if {![llength $matched]} { utl::error FLW 911 "Row pins: no port matches $pattern." }
    lappend names {*}[lsort -command {apply {{a b} {
      set base [string compare [regsub {\[\d+\]$} $a {}] [regsub {\[\d+\]$} $b {}]]
      if {$base} { return $base }
      expr {[bit_index $a] - [bit_index $b]}
    }}} $matched]
  }
  lappend ordered $names
}

# Space the pins on M5
# Pins stand four M5 tracks apart, groups eight tracks apart, and the row of
# pins is centred on the edge.
set track 0.048
set pin_pitch [expr {4 * $track}]
set group_gap [expr {8 * $track}]
set pin_count 0
foreach names $ordered { incr pin_count [llength $names] }
set span [expr {($pin_count - 1) * $pin_pitch + ([llength $ordered] - 1) * $group_gap}]
if {$span > $die_width - 2.0} {
  utl::error FLW 912 [format "Row pins: %d pins need %.1f um of a %.1f um edge." $pin_count $span $die_width]
}
set x [expr {round(($die_width - $span) / 2.0 / $track) * $track + 0.012}]
set pin_length 0.288
set y [expr {$die_height - $pin_length / 2.0}]
foreach names $ordered {
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length]
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x - $pin_pitch + $group_gap}]
}
utl::info FLW 913 [format "Row pins: %d pins on the north edge over %.1f um." $pin_count $span]

# Place the clock pin on M6 at the centre
# The VDD strap runs along mid-height, so the pin sits four tracks above it.
set clock_x [expr {round($die_width / 2.0 / 0.064) * 0.064 + 0.016}]
set clock_y [expr {$die_height / 2.0 + 4 * 0.064}]
place_pin -pin_name clk -layer M6 -location [list $clock_x $clock_y] -pin_size {0.480 0.032}
