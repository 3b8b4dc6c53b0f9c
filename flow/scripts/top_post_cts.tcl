# Top timing repair after the clock tree

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SPS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold, and legalize
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement

# Mean latest arrival of a clock at some pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Estimate the tree as it will be routed
# The estimator takes the H-tree's nets for signal nets, since they load no
# register clock pin, and the platform's clock wires at 51 ohm/um. With M7
# for the H-tree and M5 for the register trees, the estimate at the placed
# tree came within 10 ps of the routed arrivals (runs/top_route.rst).
proc estimate_tree {} {
  set_wire_rc -signal -layer M7
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc estimate_flow {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Match the top's registers to the partitions
# The top's registers are clocked ROW_CLOCK_INSERTION after the taps, as the
# partitions' own flops are. Delay buffers go in ahead of the register
# branch's buffer, one at a time, until the registers' mean arrival at the
# slow corner is within half a stage of the target. This runs after repair
# and legalization, so that nothing moves the tree afterwards.
set taps [get_pins -of_objects [get_nets clk_tap*] -filter "direction == input"]
set registers {}
foreach pin [all_registers -edge_triggered -clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "sps_row"} {
    lappend registers $pin
  }
}
estimate_tree
set tap_arrival [mean_arrival $taps]
set target [expr {$tap_arrival + $::env(ROW_CLOCK_INSERTION)}]
set period [get_property [get_clocks clk] period]
if {$target > $period} {
  set tap [lindex $taps 0]
  set tap_pin [get_property [get_cells -of_objects $tap] ref_name]/[get_property $tap lib_pin_name]
  set tap_cap [get_property [lindex [get_lib_pins */$tap_pin] 0] capacitance]
  utl::error FLW 1110 [format "Top clock: the taps arrive at %.0f ps, too late to match within a %.0f ps period\
    (partition clock pin %.0f fF)." $tap_arrival $period $tap_cap]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set delay_location [lmap value [[sta::sta_to_db_inst [get_cells clk_htree_registers]] getLocation] {expr {double($value) / $dbu}}]
set arrival [mean_arrival $registers]
set stage 0.0
set stages 0
while {$target - $arrival > $stage / 2.0} {
  incr stages
  set branch_input [get_pins clk_htree_registers/A]
  insert_buffer -buffer_cell [lindex $::env(TOP_CLOCK_BUFFERS) 0] -load_pins $branch_input -location $delay_location \
    -buffer_name clk_htree_delay -net_name clk_delay
  estimate_tree
  set previous $arrival
  set arrival [mean_arrival $registers]
  set stage [expr {$arrival - $previous}]
  if {$stage <= 0.0} {
    utl::error FLW 1111 "Top clock: a delay stage ahead of the register tree added no delay."
  }
}
detailed_placement
estimate_tree
utl::info FLW 1112 [format "Top clock: taps at %.1f ps, registers at %.1f ps for %.1f ps, %d delay stages." \
  [mean_arrival $taps] [mean_arrival $registers] $target $stages]

# Repair what the delay stages moved
estimate_flow
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_tree
utl::info FLW 1113 [format "Top clock: after repair, taps at %.1f ps and registers at %.1f ps." \
  [mean_arrival $taps] [mean_arrival $registers]]
estimate_flow
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
