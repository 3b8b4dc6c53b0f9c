# Row partition, flow constraints

set ::sps_flow 1
source constraints/sps_row.func.sdc

# Free the scan enable
# The flow times functional and shift paths in one mode, so that the scan
# paths get hold repair too. Both sign-off modes hold scan_en constant, so
# its own arrival only has to leave room for its buffer tree.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Repair hold on the row strap
# Shift-mode sign-off times row_id into its scan flops with no input delay
# against the mean arrival at the port registers. The strap's only cell was
# its input buffer, so one of its flops clocked 16 ps late missed hold.
set_input_delay {*}$core_outside -min 0 [get_ports row_id*]
