# Dunedin-SPS row partition (sps_row): limits from the specification
kind = "block"
kit = "asap7"

# Planned 22,000 cells; the bar is set at twice that, since synthesis settings move the count by half
cells = 44000

[limits]
# 2.5% per rail in all, shared as 1.0% inside the partition and 1.5% at the top
ir_drop_pct = 1.0

[routing]
# Partitions route on M1 to M6; M7 and above belong to the top
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Estimate per SRAM macro
macro_mw = { fakeregfile_128x64 = 1.8 }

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

# Frozen outline: 53% starting utilization over the register files and the first synthesis
[[goal]]
figure = "die_area_um2"
max = 12240
