# Top level, flow constraints

source constraints/sps_top.func.sdc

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
