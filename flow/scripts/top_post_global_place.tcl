# Top global placement hook

source flow/scripts/post_global_place.tcl
source flow/scripts/top_scan_head.tcl

# Put each synchronizer's second flop beside its first
# The placer drew the ring reset's second stage 143 um north of the first,
# towards its loads, so the wire between the two reached 328 ps of slew
# after routing and took up the settling time.
set block [ord::get_db_block]
set pairs 0
foreach meta [$block getInsts] {
  set name [$meta getName]
  if {![string match *.sync_meta* $name]} continue
  set out [$block findInst [string map {.sync_meta .sync_out} $name]]
  if {$out eq "NULL"} {
    utl::error FLW 1301 "Top placement: no second stage for $name."
  }
  lassign [$meta getLocation] x y
  $out setLocation [expr {$x + [[$meta getMaster] getWidth]}] $y
  incr pairs
}
if {!$pairs} {
  utl::error FLW 1302 "Top placement: no synchronizer found."
}
utl::info FLW 1303 "Top placement: $pairs synchronizer second stages placed beside their first."

# Buffer long wires
# Placement parasitics read the ring ports' 150 um wires in the spine at
# half the slew that they had after routing (198.7 against 391.7 ps at an
# inverter before ring_out_data[0]), so repair by slew alone leaves them.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -verbose
