# Top level, flow constraints

source constraints/sps_top.func.sdc

# Free the scan enable
# The flow times functional and shift paths in one mode, so that the scan
# paths get hold repair too. Both sign-off modes hold scan_en constant, so
# its own arrival only has to leave room for its buffer tree.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
