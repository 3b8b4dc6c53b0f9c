# Row partition flow settings

# Design
export DESIGN_NAME = sps_row
export DESIGN_NICKNAME = sps_row
export PLATFORM = asap7
export VERILOG_FILES = $(filter-out rtl/sps_top%,$(sort $(wildcard rtl/sps_*.sv)))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = constraints/sps_row.flow.sdc
export SPS_FLOW_SDC = $(SDC_FILE)

# Register file macro
MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# Synthesis maps at the slow corner. The first Vt gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
# Typical libraries serve only the row's typical timing view.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB)

# Synthesis
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
# Each unit below the level's top module is mapped on its own and the level
# is flattened after mapping, so that a change in one unit leaves the gates
# of every other unit as they were.
export SYNTH_SCRIPT = flow/scripts/synth_units.tcl

# Floorplan
# Cell area of the first synthesis, scan flops counted; the outline follows from it.
export ROW_CELL_AREA = 2261
export ROW_UTILIZATION = 0.53
export ROW_STRIP_SHARE = 0.25
export PRE_FLOORPLAN_TCL = flow/scripts/row_outline.tcl
export FOOTPRINT_TCL = flow/scripts/row_pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/row_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = flow/scripts/row_pdn.tcl
export POST_PDN_TCL = flow/scripts/row_m6_bands.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.55
# Routed slews on long buffered nets read up to 14% above the limit of 320 ps
# that placement-based repair met, so repair aims 20% lower.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = flow/scripts/post_global_place.tcl

# Spare groups
# Groups cover the bands and the control strip so that every cell is within
# SPARE_REACH (Manhattan, um) of a group's anchor. The check allows
# SPARE_LIMIT, the extra micron for detailed placement's moves.
export SPARE_PLAN = grid
export SPARE_REACH = 19
export SPARE_LIMIT = 20

# Reports
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = flow/scripts/net_names.tcl

# Clock tree
export PRE_CTS_TCL = flow/scripts/row_pre_cts.tcl
# Timing repair waits for the hook, which reads the SDC again after the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
# Hold inside the row reads up to 6 ps worse in flat timing than alone,
# and sign-off reads it about 5 ps below the flow (release 1.2 build: flow
# margin 10, row sign-off +4.7 ps, flat +0.5 ps at FF in u_row2's report
# FIFO).
export HOLD_SLACK_MARGIN = 14
# Sign-off read the chain_in_valid paths 6.1 ps below the flow's last
# estimate, so repair keeps 15 ps in hand.
export SETUP_SLACK_MARGIN = 15
