# Dunedin-SPS row partition: modes, budgets and crossings of every build

[[mode]]
name = "func"
sdc = ["constraints/sps_row.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sps_row.shift.sdc"]

# Register file behind sps_ram_128x64; the kit's model has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Partition budgets, from the mean clock arrival at the port registers.
# Update broadcast: the spine relay reaches every row over up to 150 um, and
# the row registers each bit at its pin within 150 ps.
[[timing.port]]
# Each is driven by a flop in the top, which holds it for 30 ps at least.
name = ["rst_n", "upd_*"]
modes = ["func"]
input_ns = [0.030, 0.658]

# Report chain hop of about 110 um: the sender keeps 200 ps to its pin, the
# receiver 358 ps through the chain multiplexer and FIFO control, 60 ps of
# skew between the rows, and the top 190 ps for wire and repeaters.
# For hold, the sender keeps its chain outputs 30 ps after its clock.
[[timing.port]]
name = ["chain_in_*"]
modes = ["func"]
input_ns = [0.030, 0.450]

[[timing.port]]
name = ["scan_in[0]"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["chain_out_*", "scrub_done", "scan_out[0]"]
modes = ["func"]
output_ns = [0.0, 0.608]

# Register ring hop at 100 MHz
[[timing.port]]
name = ["ring_rst_n", "ring_in_*", "scan_in[1]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*", "scan_out[1]"]
modes = ["func"]
output_ns = [0.0, 4.0]

# The update and chain inputs keep their functional hold contract in shift
[[timing.port]]
name = ["rst_n", "upd_*", "chain_in_*"]
modes = ["shift"]
input_ns = [0.030, 4.0]

# Every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Top-level repeaters drive the row's pins and its wires load them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Handshake requests, acknowledges and the core's out-of-reset flag
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config.ring_req", "u_regs.u_config.core_ack", "u_regs.u_config.core_alive",
        "u_regs.u_status.ring_req", "u_regs.u_status.core_ack"]
reason = "four-phase handshakes between the ring and the core, each bit through sps_sync, with one core_alive flop that synthesis shares between both transfers"

# Configuration word held stable from before the request until the acknowledge falls
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config.ring_hold"]
reason = "loaded in the ring domain before the request rises and held until the acknowledge falls, with no reset"

# Status word loaded while the ring side shows zero
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status.core_snapshot"]
reason = "loaded only on a synchronized request edge while the ring side shows zero, with no reset, and hidden in the ring domain by a core reset"

# Strap tied by the top
[[crossing]]
scheme = "static"
from = ["row_id"]
reason = "row_id is tied to the instance number at the top and never changes"

# Scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"
