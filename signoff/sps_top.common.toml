# Dunedin-SPS top level: modes, budgets, macros and crossings of every build

[[mode]]
name = "func"
sdc = ["constraints/sps_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sps_top.shift.sdc"]

# Scan chain ends in the functional mode: chain 0 takes the header and
# alert budgets, chain 1 the ring's
[[timing.port]]
name = ["scan_in[0]"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["scan_out[0]"]
modes = ["func"]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["scan_in[1]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out[1]"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Register file inside every row
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Hardened row, placed eight times; its views come from the row's own run
[[macro]]
name = "sps_row"
lef = "$row_views/sps_row.lef"
lib = { slow = "$row_views/sps_row_slow.lib", typical = "$row_views/sps_row_typ.lib", fast = "$row_views/sps_row_fast.lib" }
gds = "$row_results/6_final.gds"
model = ["$rtl/sps_sync.sv", "$rtl/sps_clock_gate.sv", "$rtl/sps_ram_128x64.sv", "$rtl/sps_ring_node.sv",
         "$rtl/sps_cfg_xfer.sv", "$rtl/sps_status_xfer.sv", "$rtl/sps_row_hash.sv", "$rtl/sps_row_scrub.sv",
         "$rtl/sps_row_update.sv", "$rtl/sps_row_pipe.sv", "$rtl/sps_row_fifo.sv", "$rtl/sps_row_report.sv",
         "$rtl/sps_row_regs.sv", "$rtl/sps_row.sv"]

# Core and ring resets, each through a two-flop synchronizer without reset
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, synchronized in sps_top_reset before their registered distribution"

# Handshake requests, acknowledges and the core's out-of-reset flag
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_xfer.ring_req", "u_regs.u_config_xfer.core_ack", "u_regs.u_config_xfer.core_alive",
        "u_regs.u_status_xfer.ring_req", "u_regs.u_status_xfer.core_ack"]
reason = "four-phase handshakes between the ring and the core, each bit through sps_sync, with one core_alive flop that synthesis shares between both transfers"

# Configuration word held stable from before the request until the acknowledge falls
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_xfer.ring_hold"]
reason = "loaded in the ring domain before the request rises and held until the acknowledge falls, with no reset"

# Status word loaded while the ring side shows zero
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status_xfer.core_snapshot"]
reason = "loaded only on a synchronized request edge while the ring side shows zero, with no reset, and hidden in the ring domain by a core reset"

# The top's flops are appended to the rows' chains by the flow
[[inserted]]
hold = { scan_en = 0, "u_row*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and each chain is stitched after global placement to enter through the top register nearest its scan_in pin, so the first partition's scan inputs move off the ports; the rows ignore those inputs while scan_en is 0"
