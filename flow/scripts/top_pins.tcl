# Top level pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core [$block getCoreArea]
source flow/scripts/top_plan.tcl
lassign [row_size] row_width row_height
set plan [top_plan [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] $row_width $row_height]

# Collect ports in bit order
proc ports {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach term [$block getBTerms] {
      if {[string match $pattern [$term getName]]} { lappend matched [$term getName] }
    }
    if {![llength $matched]} { utl::error FLW 1021 "Top pins: no port matches $pattern." }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Place a column or row of pins centred on a point
proc place_line {names layer edge centre pitch offset} {
  upvar die_width die_width block block dbu dbu
  set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set track [expr {$layer eq "M6" ? 0.064 : 0.048}]
  set start [expr {round(($start - $offset) / $track) * $track + $offset}]
  foreach name $names {
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0.144 $start] -pin_size {0.288 0.032}
    } else {
      place_pin -pin_name $name -layer $layer -location [list $start 0.144] -pin_size {0.024 0.288}
    }
    set start [expr {$start + $pitch}]
  }
}

# Header on M4 at the west end of the spine
# The header bus is centred on the spine's axis, with the alert port and the
# core reset on M6 over it and the clock on M6 at the axis.
set axis [dict get $plan axis]
place_line [ports $block {hdr_valid hdr_src* hdr_dst*}] M4 west $axis 0.144 0.012
set alert [ports $block {alert_ready alert_valid alert_data*}]
set half [expr {[llength $alert] / 2}]
set west_m6 [concat [lrange $alert 0 [expr {$half - 1}]] clk [lrange $alert $half end] rst_n]
place_line $west_m6 M6 west [expr {$axis + ([llength $west_m6] - 1) * 0.096 - $half * 0.192}] 0.192 0.016

# Ring and scan on M5 in the central channel of the south edge
set centre [expr {[dict get $plan west_x] + 2 * [dict get $plan step] - [dict get $plan channel] / 2.0}]
place_line [ports $block {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* scan_en scan_in* scan_out*}] \
  M5 south $centre 0.192 0.012
utl::info FLW 1022 [format "Top pins: west edge about the spine axis at %.3f um, ring and scan at x %.3f um." $axis $centre]
