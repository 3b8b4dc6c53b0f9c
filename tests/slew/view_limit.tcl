# Input slew limit of the row's timing view

# Hold the view to the slews of a routed top
# The release 1.2 build of 130209a delivered 417.7 ps at u_row3/upd_key[56]
# before its ECO's Vt swaps, 384.5 ps after them, and 316.1 ps at
# u_row3/ring_rst_n, against the kit's 320 ps.
set view $::env(SLEW_VIEW)
set limited [expr {$::env(SLEW_EXPECT) eq "limit"}]
set cases {{upd_key[56] key[56] 417.7 over} {upd_key[56] key[56] 384.5 over} {ring_rst_n ring_reset 316.1 within}}

# Instantiate the row with the pins under test
set netlist [file rootname $view].case.v
set channel [open $netlist w]
puts $channel "module slew_case (input \[63:0\] key, input ring_reset);"
puts $channel "  sps_row u_row (.upd_key(key), .ring_rst_n(ring_reset));"
puts $channel "endmodule"
close $channel
read_liberty $view
read_verilog $netlist
link_design slew_case

# Count the violations of one slew at one pin
set failed 0
foreach case $cases {
  lassign $case pin port slew expected
  if {!$limited} { set expected within }
  set_input_transition 0 [all_inputs]
  set_input_transition $slew [get_ports $port]
  set count [sta::max_slew_violation_count]
  set seen [expr {$count ? "over" : "within"}]
  puts "view_limit: $slew ps at u_row/$pin: $count violations, $seen the limit (expected $expected)"
  if {$seen ne $expected} { incr failed }
}
if {$failed} {
  puts "view_limit: FAIL $failed of [llength $cases] cases"
  exit 1
}
puts "view_limit: PASS"
exit 0
