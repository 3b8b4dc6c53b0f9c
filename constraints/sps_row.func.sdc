# Row partition, functional mode

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has only a typical view, so its derate is doubled.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Hold scan shift off
# Functional mode: the scan multiplexers select D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The clock ports are left undriven while the timing views are written (::sps_abstract set).
set data_inputs [get_ports {rst_n row_id* upd_* chain_in_* ring_rst_n ring_in_* scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
if {![info exists ::sps_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Update broadcast from the spine relay
# The relay drives all eight rows over up to 150 um of spine. The row registers
# each update bit at its pin and keeps 150 ps for that, so the top gets
# 833 - 25 - 150 = 658 ps for clock-to-output, the broadcast wire and its
# fan-out. The core reset comes from the same spine distribution.
# Every driver of these pins is a flop in the top, so the inputs hold for
# at least its fast clock-to-output, taken as 30 ps. Hold across the hop is
# closed in the top and in flat timing.
set update_inputs [get_ports {rst_n upd_*}]
set_input_delay {*}$core_outside -max 658 $update_inputs
set_input_delay {*}$core_outside -min 30 $update_inputs

# Report chain, one hop between neighbouring rows
# A hop is at most one partition width and a channel, about 110 um. The
# sending row keeps 200 ps from its chain register through the port buffer
# to the pin. The receiving row keeps 358 ps, because chain_in_valid steers
# the chain multiplexer and the FIFO's launch and pointer logic (eight to
# nine stages after placement). 60 ps cover the skew between the two rows'
# registers, and the top's wire and repeaters get 833 - 25 - 200 - 358 - 60
# = 190 ps. scrub_done leaves through a flop like the chain.
# For hold, each row keeps its chain outputs for 30 ps after its clock and
# may count on the same 30 ps at its chain inputs.
set chain_inputs [get_ports chain_in_*]
set_input_delay {*}$core_outside -max 450 $chain_inputs
set_input_delay {*}$core_outside -min 30 $chain_inputs
set chain_outputs [get_ports {chain_out_* scrub_done}]
set_output_delay {*}$core_outside -max 608 $chain_outputs
set_output_delay {*}$core_outside -min -30 $chain_outputs

# Register ring and its reset
# A ring hop runs at 100 MHz, so each side of a hop gets 4 ns.
set ring_inputs [get_ports {ring_rst_n ring_in_*}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan chain ends
# Chain 0 is clocked by clk and chain 1 by ring_clk. The chain ends sit beside
# their pins, so they take the budgets of the neighbouring interfaces.
set_input_delay {*}$core_outside -max 450 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 608 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[1]}]

# Row strap
# row_id is tied by the top and never changes, but it is registered in both
# clock domains, so it is bounded like an asynchronous input.
set_max_delay -ignore_clock_latency 833 -from [get_ports row_id*]

# Drop hold on the static strap, which never changes
# The flow keeps it (flow.sdc sets ::sps_flow), because shift mode times the
# strap into its scan flops' D pins with no input delay.
if {![info exists ::sps_flow]} {
  set_false_path -hold -from [get_ports row_id*]
}

# Crossings between clk and ring_clk
# Configuration and status cross through four-phase handshakes with
# two-flop synchronizers, and their data is held stable while the request is
# up. One core period bounds the skew between the data bits and the request.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks ring_clk]

# Bound the paths from ring_clk to clk the same way
set_max_delay -ignore_clock_latency 833 -from [get_clocks ring_clk] -to [get_clocks clk]

# Drop hold from clk to the asynchronous ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Drop hold from ring_clk to the asynchronous clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
