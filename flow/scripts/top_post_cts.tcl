# Top timing repair after the clock tree

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SPS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gather the ring clock's register tree at its registers
# The tree builder hangs the ring registers' tree on the tree that it builds
# to the rows' ring_clk pins, and in one build it placed that subtree's
# buffers in the channel east of u_row6, 80 um from the registers: a leaf
# net then spanned 155 um, its registers' clock slew reached 165 ps, and a
# ring input missed hold at FF. Each buffer of the subtree moves to the
# centroid of its loads, leaves first, so the subtree sits with its
# registers and only its input net is long.
set block [ord::get_db_block]
set ring_port_net [[$block findBTerm ring_clk] getNet]
set depth {}
foreach pin [all_registers -edge_triggered -clock ring_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set level 0
  while {$net ne "NULL" && $net ne $ring_port_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    incr level
    if {![dict exists $depth $driver] || [dict get $depth $driver] < $level} { dict set depth $driver $level }
    set net [[$driver findITerm A] getNet]
  }
}

# Split leaves whose registers lie apart
# One leaf served ten registers in the spine and two at the south edge
# (ring_out_valid and the reset synchronizer's first stage). Moved to the
# centroid, its buffer drove 125 um and those two clock pins read 63.8 ps of
# slew at TT against 60. A leaf whose registers reach more than 50 um from
# their centroid is cut in two groups by two-means, and the far group gets a
# copy of the leaf buffer, fed from the leaf's own input net, so that the
# tree keeps its depth. The tree builder's dummy loads stay on the leaf.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {50 * $dbu}]
set split 0
foreach buffer [dict keys $depth] {
  if {[dict get $depth $buffer] != 1} continue
  set out_net [[$buffer findITerm Y] getNet]
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { lappend sinks $iterm }
  }
  if {[llength $sinks] < 2} continue
  set places [dict create]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    dict set places $iterm [list $x $y]
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  set far_sink ""
  set far 0
  foreach iterm $sinks {
    set distance [expr {abs([lindex [dict get $places $iterm] 0] - [lindex $centre 0]) \
      + abs([lindex [dict get $places $iterm] 1] - [lindex $centre 1])}]
    if {$distance > $far} {
      set far $distance
      set far_sink $iterm
    }
  }
  if {$far <= $reach} continue

  # Assign each register to the nearer of two centres, five rounds
  set centre_b [dict get $places $far_sink]
  set centre_a $centre
  for {set round 0} {$round < 5} {incr round} {
    set group_a {}
    set group_b {}
    foreach iterm $sinks {
      lassign [dict get $places $iterm] x y
      set to_a [expr {abs($x - [lindex $centre_a 0]) + abs($y - [lindex $centre_a 1])}]
      set to_b [expr {abs($x - [lindex $centre_b 0]) + abs($y - [lindex $centre_b 1])}]
      if {$to_b < $to_a} { lappend group_b $iterm } else { lappend group_a $iterm }
    }
    foreach group {group_a group_b} centre_name {centre_a centre_b} {
      if {![llength [set $group]]} continue
      set sum_x 0
      set sum_y 0
      foreach iterm [set $group] {
        lassign [dict get $places $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set $centre_name [list [expr {$sum_x / [llength [set $group]]}] [expr {$sum_y / [llength [set $group]]}]]
    }
  }
  if {![llength $group_a] || ![llength $group_b]} continue

  # Copy the leaf buffer for the far group
  set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split"]
  set copy_net [odb::dbNet_create $block "[$out_net getName]_split"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $group_b {
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach supply {VDD VSS} {
    [$copy findITerm $supply] connect [$block findNet $supply]
  }
  $copy setLocation {*}$centre_b
  $copy setPlacementStatus PLACED
  dict set depth $copy 1
  incr split
  utl::info FLW 1116 [format "Top ring clock: %s split, %d registers at (%.1f, %.1f) on %s." [$buffer getName] \
    [llength $group_b] [expr {[lindex $centre_b 0] / double($dbu)}] [expr {[lindex $centre_b 1] / double($dbu)}] \
    [$copy getName]]
}

# Estimate again, since later repair refuses nets changed outside it (EST-0104)
estimate_parasitics -placement

set ring_buffers [lsort -command {apply {{a b} {expr {[dict get $::ring_depth $a] - [dict get $::ring_depth $b]}}}} \
  [dict keys [set ::ring_depth $depth]]]
# The tree builder's dummy loads, inverters whose output drives nothing,
# move with their buffer, since one left in the channel 80 um away stretched
# its leaf net until two clock pins read 66.4 ps of slew at TT against 60.
set dummies 0
foreach buffer $ring_buffers {
  set sum_x 0
  set sum_y 0
  set loads 0
  set dummy_loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set drives_nothing [expr {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}]
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set drives_nothing 0 }
    }
    if {$drives_nothing} {
      lappend dummy_loads $inst
      continue
    }
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {!$loads} continue
  set centre [list [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]
  $buffer setLocation {*}$centre
  $buffer setPlacementStatus PLACED
  foreach inst $dummy_loads {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    incr dummies
  }
}
detailed_placement
utl::info FLW 1115 "Top ring clock: [llength $ring_buffers] buffers of the registers' tree and $dummies dummy loads moved to their loads."

# Put each input port's buffer beside its pin
# The placer pulls a port's buffer toward its loads, up to 150 um into the
# spine, and repair never buffers the port's own net, so the buffer's input
# missed the slew limit. Beside the pin, the long net is the buffer's
# output, which repair_design can split. The buffer stands 3 um inside the
# core. With the buffers right at their pins, whose port nets then spanned
# one or two routing cells, the detailed router stopped (DRT-0229 on M5).
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [expr {3 * [$block getDbUnitsPerMicron]}]
set moved 0
set moved_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk}} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![[$buffer getMaster] isCore] || ![string match input* [$buffer getName]]} continue
  set pin [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set low_x [expr {[$core xMin] + $inset}]
  set high_x [expr {[$core xMax] - $inset - $width}]
  set low_y [expr {[$core yMin] + $inset}]
  set high_y [expr {[$core yMax] - $inset - $height}]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, $low_x), $high_x)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, $low_y), $high_y)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend moved_buffers $buffer
  incr moved
}
detailed_placement
estimate_parasitics -placement

# Repeat the long port nets
# A ring input buffer at its pin drove 152 um to its loads, at 0.43 ns of
# slew in sign-off's extraction, while the placement estimate kept it under
# the limit; repair by wire length everywhere put the broadcast to the rows
# 470 ps over. So only the nets of the moved buffers are repeated, in
# equal lengths of at most 80 um.
set step [expr {80 * [$block getDbUnitsPerMicron]}]
set repeaters 0
foreach buffer $moved_buffers {
  set net [[$buffer findITerm Y] getNet]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {![llength $loads]} continue
  set load_x [expr {$sum_x / [llength $loads]}]
  set load_y [expr {$sum_y / [llength $loads]}]
  lassign [$buffer getLocation] pin_x pin_y
  set length [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
  set count [expr {int(ceil(double($length) / $step))}]
  if {$count < 2} continue
  set name [$buffer getName]
  set targets $loads
  for {set index $count} {$index > 1} {incr index -1} {
    set fraction [expr {double($index - 1) / $count}]
    set x [expr {($pin_x + $fraction * ($load_x - $pin_x)) / double([$block getDbUnitsPerMicron])}]
    set y [expr {($pin_y + $fraction * ($load_y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $targets -location [list $x $y] \
      -buffer_name ${name}_repeat -net_name ${name}_repeat
    set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $targets 0]] \
      -filter "direction == output"]]
    set targets [get_pins -of_objects $repeater -filter "direction == input"]
    incr repeaters
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 1114 "Top ports: $moved input buffers placed at their pins, $repeaters repeaters on their nets."

# Repair slew, setup, then hold, and legalize
# The platform bars every *xp* cell, the HB delay cells among them, so hold
# repair built the input delays from BUFx2 chains. The delay cells are freed
# for hold repair only, since one gives the delay of two or three of those
# buffers in less area.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design_helper
repair_timing_helper -setup
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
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
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_tree
utl::info FLW 1113 [format "Top clock: after repair, taps at %.1f ps and registers at %.1f ps." \
  [mean_arrival $taps] [mean_arrival $registers]]
estimate_flow
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
