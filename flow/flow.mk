# Flow targets for both levels

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8

# The platform's list and the flops without a scan twin. It goes on make's
# command line, since the platform's settings overwrite DONT_USE_CELLS.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ROW_FLOW = $(ORFS) DESIGN_CONFIG=flow/sps_row/config.mk WORK_HOME=build/flow/sps_row
TOP_FLOW = $(ORFS) DESIGN_CONFIG=flow/sps_top/config.mk WORK_HOME=build/flow/sps_top

# Stage stamps by content
# A stage reruns when the content of its inputs or hooks changes, not their
# dates, because the checkout is laid anew while build/ is kept.
STAGE_SYNC = FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS="$(FLOW_DONT_USE)" flow/stage_sync.sh

ROW_RESULTS = build/flow/sps_row/results/asap7/sps_row/base
TOP_RESULTS = build/flow/sps_top/results/asap7/sps_top/base
ROW_ABSTRACT = build/flow/sps_row/abstract

.PHONY: row-synth row-floorplan row-place row-cts row-route row-final row-timing row-check row-check-odb row-spares row-abstract
.PHONY: row-place-64 row-picture row-spares-picture row-clean
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-timing top-final-timing top-check top-check-odb top-spares
.PHONY: top-picture top-clean

# Row partition
row-synth:
	$(STAGE_SYNC) sps_row check
	$(ROW_FLOW) synth
	$(STAGE_SYNC) sps_row record

row-floorplan: row-synth
	$(STAGE_SYNC) sps_row check
	$(ROW_FLOW) floorplan
	$(STAGE_SYNC) sps_row record

row-place: row-floorplan
	$(STAGE_SYNC) sps_row check
	$(ROW_FLOW) place
	$(STAGE_SYNC) sps_row record

row-cts: row-place
	$(STAGE_SYNC) sps_row check
	$(ROW_FLOW) cts
	$(STAGE_SYNC) sps_row record

row-route: row-cts
	$(STAGE_SYNC) sps_row check
	$(ROW_FLOW) route
	$(STAGE_SYNC) sps_row record

# Skip the flow's finish when the final stage is kept
# Its GDS merge reruns on every call and dates the GDS anew, so the file's
# sha256 would no longer be the one that the sign-off runs judged.
row-final: row-route
	$(STAGE_SYNC) sps_row check
	@if [ -s build/flow/sps_row/stamps/final.sha256 ] && [ -s $(ROW_RESULTS)/6_final.gds ]; then \
	  echo "row-final: final stage kept, GDS left as it is"; \
	else \
	  $(ROW_FLOW) finish; \
	fi
	$(STAGE_SYNC) sps_row record

row-timing: row-place
	$(ROW_FLOW) run RUN_SCRIPT=flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_ODB=$(ROW_RESULTS)/3_place.odb TIMING_SDC=constraints/sps_row.func.sdc

row-check: row-place
	$(ROW_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check \
	  CHECK_ODB=$(ROW_RESULTS)/3_place.odb CHECK_LEVEL=sps_row

# Floorplan check of a given database, without bringing the stage up to date
CHECK_LOG ?= 3_check_odb
row-check-odb:
	$(ROW_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(CHECK_LOG) \
	  CHECK_ODB=$(CHECK_ODB) CHECK_LEVEL=sps_row

top-check-odb:
	$(TOP_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(CHECK_LOG) \
	  CHECK_ODB=$(CHECK_ODB) CHECK_LEVEL=sps_top

# Spare report of a placed or routed database
ROW_SPARE_ODB ?= $(ROW_RESULTS)/3_place.odb
TOP_SPARE_ODB ?= $(TOP_RESULTS)/3_place.odb
SPARE_LOG ?= spare_report

row-spares:
	$(ROW_FLOW) run RUN_SCRIPT=scripts/spare_report.tcl RUN_LOG_NAME_STEM=$(SPARE_LOG) SPARE_ODB=$(ROW_SPARE_ODB)

# Write the row's views, one corner a session
# The top reads the routed row's views. ROW_VIEW_STAGE=place gives views of
# the placed row instead, so that the top can be synthesized without routing.
ROW_VIEW_STAGE ?= final
ifeq ($(ROW_VIEW_STAGE),place)
ROW_VIEW_INPUTS = $(ROW_RESULTS)/3_place.odb
ROW_VIEW_SOURCE = ABSTRACT_ODB=$(ROW_RESULTS)/3_place.odb ABSTRACT_DIR=$(ROW_ABSTRACT)
else
ROW_VIEW_INPUTS = $(ROW_RESULTS)/6_final.odb $(ROW_RESULTS)/6_final.spef
ROW_VIEW_SOURCE = ABSTRACT_ODB=$(ROW_RESULTS)/6_final.odb ABSTRACT_SPEF=$(ROW_RESULTS)/6_final.spef \
  ABSTRACT_DIR=$(ROW_ABSTRACT)
endif

row-abstract: row-$(ROW_VIEW_STAGE)
	$(MAKE) -f flow/flow.mk ROW_VIEW_STAGE=$(ROW_VIEW_STAGE) $(ROW_ABSTRACT)/sps_row.lef

$(ROW_ABSTRACT)/sps_row.lef: $(ROW_VIEW_INPUTS) flow/scripts/row_abstract.tcl flow/scripts/input_slew_limit.tcl
	$(ROW_FLOW) run RUN_SCRIPT=flow/scripts/row_abstract.tcl RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast \
	  $(ROW_VIEW_SOURCE)
	$(ROW_FLOW) run RUN_SCRIPT=flow/scripts/row_abstract.tcl RUN_LOG_NAME_STEM=abstract_typ CORNERS=typ \
	  $(ROW_VIEW_SOURCE)
	$(ROW_FLOW) run RUN_SCRIPT=flow/scripts/row_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow \
	  $(ROW_VIEW_SOURCE)

# Place the row at BITMAP_W = 64 (18 register files) as a flow variant
row-place-64:
	$(ROW_FLOW) FLOW_VARIANT=w64 VERILOG_TOP_PARAMS='BITMAP_W 64' ROW_CELL_AREA=2800 place
	$(ROW_FLOW) FLOW_VARIANT=w64 ROW_CELL_AREA=2800 run RUN_SCRIPT=scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_check CHECK_ODB=build/flow/sps_row/results/asap7/sps_row/w64/3_place.odb CHECK_LEVEL=sps_row

row-picture:
	PICTURE_ODB=$(ROW_RESULTS)/3_place.odb PICTURE_PNG=runs/sps_row_place.png PICTURE_WIDTH=300 \
	  openroad -exit -no_splash flow/scripts/layout_picture.tcl

row-spares-picture:
	PICTURE_ODB=$(ROW_RESULTS)/3_place.odb PICTURE_PNG=runs/sps_row_spares.png PICTURE_WIDTH=400 \
	  openroad -exit -no_splash flow/scripts/layout_picture.tcl

row-clean:
	rm -rf build/flow/sps_row

# Top level
top-synth: row-abstract
	$(STAGE_SYNC) sps_top check
	$(TOP_FLOW) synth
	$(STAGE_SYNC) sps_top record

top-floorplan: top-synth
	$(STAGE_SYNC) sps_top check
	$(TOP_FLOW) floorplan
	$(STAGE_SYNC) sps_top record

top-place: top-floorplan
	$(STAGE_SYNC) sps_top check
	$(TOP_FLOW) place
	$(STAGE_SYNC) sps_top record

top-cts: top-place
	$(STAGE_SYNC) sps_top check
	$(TOP_FLOW) cts
	$(STAGE_SYNC) sps_top record

top-route: top-cts
	$(STAGE_SYNC) sps_top check
	$(TOP_FLOW) route
	$(STAGE_SYNC) sps_top record

# Skip the flow's finish when the final stage is kept
# Its GDS merge reruns on every call and dates the GDS anew, so the file's
# sha256 would no longer be the one that the sign-off runs judged.
top-final: top-route
	$(STAGE_SYNC) sps_top check
	@if [ -s build/flow/sps_top/stamps/final.sha256 ] && [ -s $(TOP_RESULTS)/6_final.gds ]; then \
	  echo "top-final: final stage kept, GDS left as it is"; \
	else \
	  $(TOP_FLOW) finish; \
	fi
	$(STAGE_SYNC) sps_top record

top-timing: top-place
	$(TOP_FLOW) run RUN_SCRIPT=flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_ODB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=constraints/sps_top.func.sdc

top-final-timing: top-final
	$(TOP_FLOW) run RUN_SCRIPT=flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=6_timing \
	  TIMING_ODB=$(TOP_RESULTS)/6_final.odb TIMING_SDC=constraints/sps_top.func.sdc TIMING_PROPAGATED=1 \
	  TIMING_SPEF=$(TOP_RESULTS)/6_final.spef

top-check: top-place
	$(TOP_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_LEVEL=sps_top

top-spares:
	$(TOP_FLOW) run RUN_SCRIPT=scripts/spare_report.tcl RUN_LOG_NAME_STEM=$(SPARE_LOG) SPARE_ODB=$(TOP_SPARE_ODB)

top-picture:
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=runs/sps_top_place.png PICTURE_WIDTH=500 \
	  openroad -exit -no_splash flow/scripts/layout_picture.tcl

top-clean:
	rm -rf build/flow/sps_top
