# Top level, flow constraints

source constraints/sps_top.func.sdc

# Give alert_ready 15 ps more delay in the flow
# Flat timing counts the port budgets from the register nearest the mean
# arrival of every register, which lies inside a row, so the 5% derates act
# on more unshared clock path than in the top alone. On the routed top the
# alert_ready path into u_table.alert_data had 0.4 ps alone and -2.1 ps
# flat. The margin stays in the flow, and both sign-off modes keep 415 ps.
# The delay is added to the existing one, since OpenSTA can't replace a
# delay that has a reference pin.
set_input_delay {*}$core_outside -max 430 -add_delay [get_ports alert_ready]

# Free the scan enable
# The flow times functional and shift paths in one mode, so that the scan
# paths get hold repair too. Both sign-off modes hold scan_en constant, so
# its own arrival only has to leave room for its buffer tree.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Bound the scan enable by the shift budget
# The scan enable reaches the rows' register file clock gates, which are
# clocked ahead of the flops, and the row's timing view asks 390 ps of
# setup there: timed against the 833 ps core clock, global route read
# -189 ps at every row's scan_en and repair spent itself on them. The scan
# enable changes only while the scan clocks run at the 10 ns shift period,
# and both sign-off modes hold it constant by case analysis, so no sign-off
# path starts at it. Its delay to the first register or gate is bounded by
# the 4 ns that every port has in shift, as the resets' is; its hold check
# stays.
set_max_delay -ignore_clock_latency 4000 -from [get_ports scan_en]
