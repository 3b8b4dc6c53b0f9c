# Dunedin-SPS top level (sps_top): limits from the specification
kind = "block"
kit = "asap7"

# Planned 14,000 cells of the top's own; the bar is set at twice that, since synthesis settings move the count by half
cells = 28000

[limits]
# 2.5% per rail in all, shared as 1.5% at the top and 1.0% inside each partition
ir_drop_pct = 1.5

[routing]
# The top routes signals to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.2 GHz, in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# Register ring, 100 MHz, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Header input from the packet pipeline beside the west edge
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

# Alert interface to the downstream policer; alert_ready takes the same budget
[[timing.port]]
name = ["alert_*"]
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

# Register ring on the south edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at the block's edge
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: one header taken every cycle in the workload run
[[goal]]
figure = "bench_header_rate"
min = 1.0

# Latency: an alert leaves at most 22 cycles after the header that causes it
[[goal]]
figure = "bench_alert_latency_cycles"
max = 22

# Frozen outline: four partitions across, two high, 10.8 um channels and the spine
[[goal]]
figure = "die_area_um2"
max = 125850
