# Top level flow settings

# Design
export DESIGN_NAME = sps_top
export DESIGN_NICKNAME = sps_top
export PLATFORM = asap7
# The row is read from its timing view, so its own sources stay out.
export VERILOG_FILES = $(filter-out rtl/sps_ram_128x64.sv rtl/sps_row%,$(sort $(wildcard rtl/sps_*.sv)))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = constraints/sps_top.flow.sdc
export SPS_FLOW_SDC = $(SDC_FILE)

# Hardened row, from the placed row's abstract
ROW_VIEWS = build/flow/sps_row/abstract
export ADDITIONAL_LEFS = $(ROW_VIEWS)/sps_row.lef
export ADDITIONAL_LIBS = $(ROW_VIEWS)/sps_row_slow.lib
# The rows' GDS goes into the top's; the register files stay empty cells.
export ADDITIONAL_GDS = build/flow/sps_row/results/asap7/sps_row/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ROW_VIEWS)/sps_row_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ROW_VIEWS)/sps_row_fast.lib

# Synthesis
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
# Each unit below the level's top module is mapped on its own and the level
# is flattened after mapping, so that a change in one unit leaves the gates
# of every other unit as they were.
export SYNTH_SCRIPT = flow/scripts/synth_units.tcl

# Floorplan
# Cell area of the first synthesis, scan flops counted; the spine follows from it.
export TOP_CELL_AREA = 1717
export TOP_CHANNEL = 10.8
export TOP_SPINE = 21.6
export PRE_FLOORPLAN_TCL = flow/scripts/top_outline.tcl
export FOOTPRINT_TCL = flow/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/top_rows.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = flow/scripts/top_pdn.tcl
export POST_PDN_TCL = flow/scripts/top_pdn_rails.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
# Routed slews on long buffered nets read up to 6% above the limit of 320 ps
# that placement-based repair met, so repair aims 20% lower.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_post_global_place.tcl
# A buffer at least every 140 um, just under the 151 um spacing that the
# resizer gives as best for delay, so the spine's 148 um ring port wires
# are split
export TOP_MAX_WIRE_LENGTH = 140

# Spare groups
# Groups stand along the spine only. Over the length that TOP_CELL_AREA
# fills at PLACE_DENSITY from the spine's west end they serve every cell
# within SPARE_REACH (Manhattan, um), east of it within SPARE_SPINE_REACH.
# The checks allow a micron more for detailed placement's moves.
export SPARE_PLAN = spine
export SPARE_REACH = 19
export SPARE_LIMIT = 20
export SPARE_SPINE_REACH = 39
export SPARE_SPINE_LIMIT = 40

# Reports
export SKIP_REPORT_METRICS = 1

# Clock tree
# The H-tree hook drives the partitions' taps, puts the top's registers on
# clk_top and names the register clock nets for the tree builder (-clk_nets).
export PRE_CTS_TCL = flow/scripts/top_htree.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable
# A partition's own insertion, clk pin to its flops, at SS in ps: the mean
# flop arrival less the mean tap arrival in flat timing of the routed top
# with straight drops. The top's registers are clocked this long after the
# taps.
export ROW_CLOCK_INSERTION = 225
# Buffers for the H-tree, smallest first, in the tree's Vt (LVT); the first
# also serves as the delay stage ahead of the register tree.
export TOP_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# Timing repair waits for the hook, which reads the SDC again after the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/top_post_cts.tcl
# Sign-off read hold 5.9 ps below the margin on scan_in[0] into the header
# counter at FF after unit-by-unit synthesis, so repair keeps 8 ps.
export HOLD_SLACK_MARGIN = 8
# Sign-off read 9 ps less setup slack at alert_ready than the flow's last
# estimate, so the tree's repair keeps 20 ps in hand.
export SETUP_SLACK_MARGIN = 20

# Global route
# The drops end on the partitions' clock pins, which count as register
# clocks, so the clock layers do not hold them. Resistance-aware routing put
# them on M7; without it the router took them up the channels on M5.
export ENABLE_RESISTANCE_AWARE = 1
# Global routing counts no capacity in the gcells of the partitions' M6
# clock pins. The hook lets every routing call accept that overflow.
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/top_pre_grt.tcl
# The kit has no antenna rules, and the antenna step after a routing call
# that accepted the overflow left no routes for the parasitics (EST-0005).
export SKIP_ANTENNA_REPAIR = 1

# Final report
export PRE_FINAL_REPORT_TCL = flow/scripts/top_pre_final.tcl

# ECO on the routed database (flow/scripts/top_eco.tcl, in the final
# report's hook): Vt swaps on paths with less setup slack than this at the
# slow corner, in ps, keeping hold through each swapped cell above its margin.
# Then the same swap on the driver of each input pin whose slew is over
# TOP_ECO_SLEW_PS, 30 ps under the 320 ps limit.
export TOP_ECO_SETUP_MARGIN = 10
export TOP_ECO_HOLD_MARGIN = 5
export TOP_ECO_MAX_SWAPS = 200
export TOP_ECO_SLEW_PS = 290
