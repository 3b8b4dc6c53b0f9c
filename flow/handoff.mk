# Hand-off views of both levels

HANDOFF ?= build/handoff
HANDOFF_JOBS ?= 4
HANDOFF_ROW_RESULTS ?= $(ROW_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TOP_LOGS ?= build/flow/sps_top/logs/asap7/sps_top/base
HANDOFF_ROW_RUN ?= build/signoff/row
HANDOFF_TOP_RUN ?= build/signoff/top
# A sign-off run folder whose parasitics/ replace the extraction, per level
HANDOFF_ROW_PARASITICS ?=
HANDOFF_TOP_PARASITICS ?=

HANDOFF_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_ODB_sps_row = $(HANDOFF_ROW_RESULTS)/6_final.odb
HANDOFF_ODB_sps_top = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_LIST_slow = WC_NLDM_LIB_FILES
HANDOFF_LIST_typ = TC_NLDM_LIB_FILES
HANDOFF_LIST_fast = BC_NLDM_LIB_FILES
HANDOFF_SPEF_slow = SS
HANDOFF_SPEF_typ = TT
HANDOFF_SPEF_fast = FF

HANDOFF_SESSION = scripts/handoff/session.sh
HANDOFF_RECORD = python3 scripts/handoff/manifest.py --root $(HANDOFF) record
HANDOFF_SCRIPTS = scripts/handoff/common.tcl scripts/handoff/session.sh
HANDOFF_LEVELS = sps_row sps_top
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_CHECKS = func_SS func_FF shift_SS shift_FF

# Sessions write their scratch files into the work folder
export HANDOFF_WORK = $(HANDOFF)/work
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/$(level).$(corner).libs))

.PHONY: handoff handoff-views handoff-inputs handoff-clean

# Bring both levels up to date, then write their views
handoff: row-final top-final
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(BUILD)/handoff

# Write every view from the databases as they are
# The hand-off is written afresh each time, so that no view of an older
# database is left beside those of the new one.
handoff-views: handoff-inputs
	@start=$$(date +%s); \
	rm -rf $(HANDOFF)/sps_row $(HANDOFF)/sps_top $(HANDOFF)/flat $(HANDOFF)/work $(HANDOFF)/MANIFEST; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) --output-sync=target $(HANDOFF)/MANIFEST || exit 1; \
	echo "handoff: views written in $$(( $$(date +%s) - start )) s"

# Check the inputs before anything is written
handoff-inputs:
	@status=0; \
	for path in $(HANDOFF_ODB_sps_row) $(HANDOFF_ROW_RESULTS)/6_final.gds $(HANDOFF_ODB_sps_top) \
	    $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP_LOGS)/4_1_cts.log $(HANDOFF_RULES) \
	    $(HANDOFF_ROW_RUN)/report.json $(HANDOFF_ROW_RUN)/ir/VDD.log $(HANDOFF_ROW_RUN)/ir/VSS.log \
	    $(HANDOFF_TOP_RUN)/report.json $(HANDOFF_TOP_RUN)/ir/VDD.log $(HANDOFF_TOP_RUN)/ir/VSS.log \
	    $(foreach run,$(HANDOFF_ROW_PARASITICS) $(HANDOFF_TOP_PARASITICS),$(foreach corner,SS TT FF,$(run)/parasitics/$(corner).spef)); do \
	  if [ ! -s $$path ]; then echo "handoff: FAIL no file $$path"; status=1; fi; \
	done; \
	for tool in openroad sta python3; do \
	  command -v $$tool >/dev/null || { echo "handoff: FAIL no $$tool"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL inputs missing, nothing written"; exit 1; fi; \
	echo "handoff: inputs: $(HANDOFF_ROW_RESULTS), $(HANDOFF_TOP_RESULTS), runs $(HANDOFF_ROW_RUN) and $(HANDOFF_TOP_RUN)"

handoff-clean:
	rm -rf $(HANDOFF)

# Liberty lists of each corner
# The row adds the register file's view, the top the row's own model.
HANDOFF_PRINT = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(HANDOFF)/work/orfs/$(1) print-$(2) \
  | sed -n 's/^$(2): //p' | tr ' ' '\n' | grep .

$(HANDOFF)/work/sps_row.%.libs:
	@mkdir -p $(@D)
	@{ $(call HANDOFF_PRINT,sps_row,$(HANDOFF_LIST_$*)) && $(call HANDOFF_PRINT,sps_row,ADDITIONAL_LIBS); } >$@ \
	  || { echo "handoff: FAIL no $(HANDOFF_LIST_$*) from flow/sps_row/config.mk"; exit 1; }

$(HANDOFF)/work/sps_top.%.libs: $(HANDOFF)/sps_row/sps_row_%.lib
	@mkdir -p $(@D)
	@{ $(call HANDOFF_PRINT,sps_top,$(HANDOFF_LIST_$*)) && echo $<; } >$@ \
	  || { echo "handoff: FAIL no $(HANDOFF_LIST_$*) from flow/sps_top/config.mk"; exit 1; }

# Netlists, pins and parasitics, and the top's abstract
# The parasitics come from the extraction, or from a sign-off run's
# parasitics/ when HANDOFF_ROW_PARASITICS or HANDOFF_TOP_PARASITICS names one.
HANDOFF_PARASITICS_sps_row = $(HANDOFF_ROW_PARASITICS)
HANDOFF_PARASITICS_sps_top = $(HANDOFF_TOP_PARASITICS)

$(HANDOFF)/work/%.views: scripts/handoff/views.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	@$(HANDOFF_SESSION) views_$* $(HANDOFF)/work/logs/views_$*.log scripts/handoff/views.tcl HANDOFF_LEVEL=$* \
	  HANDOFF_OUT=$(HANDOFF)/$* HANDOFF_ODB=$(HANDOFF_ODB_$*) HANDOFF_LEF=$(if $(filter sps_top,$*),1,0) \
	  HANDOFF_RULES=$(if $(HANDOFF_PARASITICS_$*),,$(HANDOFF_RULES))
	@set -e; run=$(HANDOFF_PARASITICS_$*); \
	for corner in SS TT FF; do \
	  if [ -n "$$run" ]; then \
	    sed "1a // Extraction corner $$corner of $*, from the sign-off run $$run (parasitics/$$corner.spef)" \
	      $$run/parasitics/$$corner.spef >$(HANDOFF)/$*/$*.$$corner.spef; \
	    $(HANDOFF_RECORD) $(HANDOFF)/$*/$*.$$corner.spef $$run $$run/parasitics/$$corner.spef; \
	  else \
	    $(HANDOFF_RECORD) $(HANDOFF)/$*/$*.$$corner.spef $(HANDOFF_ODB_$*) $(HANDOFF_RULES) scripts/handoff/views.tcl; \
	  fi; \
	done; \
	for file in $*.v $*.pg.v $*.pins.csv $(if $(filter sps_top,$*),$*.lef); do \
	  $(HANDOFF_RECORD) $(HANDOFF)/$*/$$file $(HANDOFF_ODB_$*) scripts/handoff/views.tcl; \
	done
	@touch $@

# Row abstract, shaped as the flow shapes it for the top
# row_abstract.tcl keeps the top's M6 bands and the clock pin window open.
# It runs through the flow's run target, whose pipe hides the exit code, so
# the log is checked for the abstract's last message.
$(HANDOFF)/sps_row/sps_row.lef: $(HANDOFF)/work/sps_row.views flow/scripts/row_abstract.tcl flow/scripts/input_slew_limit.tcl
	@rm -rf $(HANDOFF)/work/row_abstract
	@echo "handoff: row_abstract: flow/scripts/row_abstract.tcl, log $(HANDOFF)/work/logs/row_abstract.log"
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	  NUM_CORES=1 DESIGN_CONFIG=flow/sps_row/config.mk WORK_HOME=$(HANDOFF)/work/orfs/sps_row run \
	  RUN_SCRIPT=flow/scripts/row_abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract CORNERS=slow \
	  ABSTRACT_ODB=$(HANDOFF_ODB_sps_row) ABSTRACT_SPEF=$(HANDOFF)/sps_row/sps_row.SS.spef \
	  ABSTRACT_DIR=$(HANDOFF)/work/row_abstract >$(HANDOFF)/work/logs/row_abstract.log 2>&1 || true
	@grep -q "FLW-0983" $(HANDOFF)/work/logs/row_abstract.log && test -s $(HANDOFF)/work/row_abstract/sps_row.lef \
	  || { echo "handoff: row_abstract: FAIL, see $(HANDOFF)/work/logs/row_abstract.log"; exit 1; }
	@cp $(HANDOFF)/work/row_abstract/sps_row.lef $@
	@$(HANDOFF_RECORD) $@ $(HANDOFF_ODB_sps_row) flow/scripts/row_abstract.tcl

$(HANDOFF)/sps_top/sps_top.lef: $(HANDOFF)/work/sps_top.views

# Layouts
$(HANDOFF)/sps_row/sps_row.gds: $(HANDOFF)/work/sps_row.views
	@cp $(HANDOFF_ROW_RESULTS)/6_final.gds $@
	@$(HANDOFF_RECORD) $@ $(HANDOFF_ROW_RESULTS)/6_final.gds

$(HANDOFF)/sps_top/sps_top.gds: $(HANDOFF)/work/sps_top.views
	@cp $(HANDOFF_TOP_RESULTS)/6_final.gds $@
	@$(HANDOFF_RECORD) $@ $(HANDOFF_TOP_RESULTS)/6_final.gds

# Standalone SDC and port budgets of each mode
$(HANDOFF)/sps_row/sps_row.%.sdc: $(HANDOFF)/work/sps_row.slow.libs $(HANDOFF)/work/sps_row.views scripts/handoff/sdc.tcl
	@$(call HANDOFF_SDC,sps_row,$*)

$(HANDOFF)/sps_top/sps_top.%.sdc: $(HANDOFF)/work/sps_top.slow.libs $(HANDOFF)/work/sps_top.views scripts/handoff/sdc.tcl
	@$(call HANDOFF_SDC,sps_top,$*)

define HANDOFF_SDC
$(HANDOFF_SESSION) sdc_$(1)_$(2) $(HANDOFF)/work/logs/sdc_$(1)_$(2).log scripts/handoff/sdc.tcl \
  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_PROJECT_SDC=constraints/$(1).$(2).sdc HANDOFF_OUT=$(HANDOFF)/$(1)/$(1).$(2).sdc \
  HANDOFF_ODB=$(HANDOFF_ODB_$(1)) HANDOFF_LIBERTY=$(HANDOFF)/work/$(1).slow.libs HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).SS.spef \
  HANDOFF_BUDGETS=$(HANDOFF)/work/$(1).$(2).budgets.csv && \
$(HANDOFF_RECORD) $(HANDOFF)/$(1)/$(1).$(2).sdc constraints/$(1).$(2).sdc $(HANDOFF_ODB_$(1)) \
  $(HANDOFF)/$(1)/$(1).SS.spef scripts/handoff/sdc.tcl
endef

$(HANDOFF)/%.budgets.csv: $(HANDOFF)/%.func.sdc $(HANDOFF)/%.shift.sdc
	@{ echo "mode,port,direction,width,clock,max_ps,min_ps,mean_arrival_ss_ps,note"; \
	  cat $(HANDOFF)/work/$(notdir $*).func.budgets.csv $(HANDOFF)/work/$(notdir $*).shift.budgets.csv; } >$@
	@$(HANDOFF_RECORD) $@ constraints/$(notdir $*).func.sdc constraints/$(notdir $*).shift.sdc \
	  $(HANDOFF_ODB_$(notdir $*)) scripts/handoff/sdc.tcl

# Liberty model of each corner, one session a corner
$(HANDOFF)/sps_row/sps_row_%.lib: $(HANDOFF)/sps_row/sps_row.func.sdc $(HANDOFF)/work/sps_row.%.libs scripts/handoff/model.tcl flow/scripts/input_slew_limit.tcl
	@$(call HANDOFF_MODEL,sps_row,$*)

$(HANDOFF)/sps_top/sps_top_%.lib: $(HANDOFF)/sps_top/sps_top.func.sdc $(HANDOFF)/work/sps_top.%.libs scripts/handoff/model.tcl flow/scripts/input_slew_limit.tcl
	@$(call HANDOFF_MODEL,sps_top,$*)

define HANDOFF_MODEL
$(HANDOFF_SESSION) model_$(1)_$(2) $(HANDOFF)/work/logs/model_$(1)_$(2).log scripts/handoff/model.tcl \
  HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).func.sdc HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$(2).lib \
  HANDOFF_ODB=$(HANDOFF_ODB_$(1)) HANDOFF_LIBERTY=$(HANDOFF)/work/$(1).$(2).libs \
  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).$(HANDOFF_SPEF_$(2)).spef && \
$(HANDOFF_RECORD) $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF_ODB_$(1)) $(HANDOFF)/$(1)/$(1).func.sdc \
  $(if $(filter sps_top,$(1)),$(HANDOFF)/sps_row/sps_row_$(2).lib) scripts/handoff/model.tcl
endef

# Timing reports with the project SDC: setup and hold at SS, hold at FF
HANDOFF_TIMING_DEPENDS = $(HANDOFF)/work/%.views scripts/handoff/timing.tcl
$(HANDOFF)/%/timing/func_SS.rpt: $(HANDOFF)/work/%.slow.libs $(HANDOFF_TIMING_DEPENDS)
	@$(call HANDOFF_TIMING,$*,func,SS,slow)
$(HANDOFF)/%/timing/shift_SS.rpt: $(HANDOFF)/work/%.slow.libs $(HANDOFF_TIMING_DEPENDS)
	@$(call HANDOFF_TIMING,$*,shift,SS,slow)
$(HANDOFF)/%/timing/func_FF.rpt: $(HANDOFF)/work/%.fast.libs $(HANDOFF_TIMING_DEPENDS)
	@$(call HANDOFF_TIMING,$*,func,FF,fast)
$(HANDOFF)/%/timing/shift_FF.rpt: $(HANDOFF)/work/%.fast.libs $(HANDOFF_TIMING_DEPENDS)
	@$(call HANDOFF_TIMING,$*,shift,FF,fast)

define HANDOFF_TIMING
$(HANDOFF_SESSION) timing_$(1)_$(2)_$(3) $(HANDOFF)/work/logs/timing_$(1)_$(2)_$(3).log scripts/handoff/timing.tcl \
  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=constraints/$(1).$(2).sdc \
  HANDOFF_OUT=$(HANDOFF)/$(1)/timing/$(2)_$(3).rpt HANDOFF_ODB=$(HANDOFF_ODB_$(1)) \
  HANDOFF_LIBERTY=$(HANDOFF)/work/$(1).$(4).libs HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).$(3).spef && \
$(HANDOFF_RECORD) $(HANDOFF)/$(1)/timing/$(2)_$(3).rpt constraints/$(1).$(2).sdc $(HANDOFF_ODB_$(1)) \
  $(HANDOFF)/$(1)/$(1).$(3).spef $(if $(filter sps_top,$(1)),$(HANDOFF)/sps_row/sps_row_$(4).lib) scripts/handoff/timing.tcl
endef

# Time the standalone SDC at SS against the project SDC
$(HANDOFF)/work/%.func.checked: $(HANDOFF)/%/timing/func_SS.rpt
	@$(call HANDOFF_SDC_CHECK,$*,func)
$(HANDOFF)/work/%.shift.checked: $(HANDOFF)/%/timing/shift_SS.rpt
	@$(call HANDOFF_SDC_CHECK,$*,shift)

define HANDOFF_SDC_CHECK
$(HANDOFF_SESSION) sdc_check_$(1)_$(2) $(HANDOFF)/work/logs/sdc_check_$(1)_$(2).log scripts/handoff/timing.tcl \
  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=SS HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).$(2).sdc \
  HANDOFF_OUT=$(HANDOFF)/work/$(1).$(2).standalone.rpt HANDOFF_ODB=$(HANDOFF_ODB_$(1)) \
  HANDOFF_LIBERTY=$(HANDOFF)/work/$(1).slow.libs HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).SS.spef \
  HANDOFF_COMPARE=$(HANDOFF)/$(1)/timing/$(2)_SS.rpt && touch $(HANDOFF)/work/$(1).$(2).checked
endef

# Check the abstract, models, parasitics and netlists against the pins
$(HANDOFF)/work/%.views_checked: scripts/handoff/check_views.py
	@python3 scripts/handoff/check_views.py $(HANDOFF)/$* $*
	@touch $@

$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(HANDOFF)/work/$(level).views_checked: $(HANDOFF)/$(level)/$(level).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib))\
  $(foreach mode,$(HANDOFF_MODES),$(eval $(HANDOFF)/work/$(level).$(mode).checked: $(HANDOFF)/$(level)/$(level).$(mode).sdc)))

# IR reports of each level's sign-off run
# The top's run must count each row with the power of the row's own run.
$(HANDOFF)/sps_row/ir/ir.txt: $(HANDOFF)/work/sps_row.views scripts/handoff/ir_reports.py
	@python3 scripts/handoff/ir_reports.py $(HANDOFF_ROW_RUN) sps_row $(HANDOFF_ODB_sps_row) $(@D)
	@for file in ir.txt VDD.log VSS.log; do $(HANDOFF_RECORD) $(@D)/$$file $(HANDOFF_ROW_RUN); done

$(HANDOFF)/sps_top/ir/ir.txt: $(HANDOFF)/work/sps_top.views scripts/handoff/ir_reports.py
	@python3 scripts/handoff/ir_reports.py $(HANDOFF_TOP_RUN) sps_top $(HANDOFF_ODB_sps_top) $(@D)
	@for file in ir.txt VDD.log VSS.log; do $(HANDOFF_RECORD) $(@D)/$$file $(HANDOFF_TOP_RUN); done

# H-tree script and what it built in the flow
$(HANDOFF)/sps_top/top_htree.tcl: $(HANDOFF)/work/sps_top.views flow/scripts/top_htree.tcl
	@cp flow/scripts/top_htree.tcl $@
	@$(HANDOFF_RECORD) $@ flow/scripts/top_htree.tcl
	@grep "FLW-110[678]" $(HANDOFF_TOP_LOGS)/4_1_cts.log >$(@D)/top_htree.log
	@grep -q "FLW-1107" $(@D)/top_htree.log \
	  || { echo "handoff: FAIL no H-tree summary (FLW-1107) in $(HANDOFF_TOP_LOGS)/4_1_cts.log"; exit 1; }
	@$(HANDOFF_RECORD) $(@D)/top_htree.log $(HANDOFF_TOP_LOGS)/4_1_cts.log

# Views of each level
HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level).$(mode).sdc $(HANDOFF)/work/$(level).$(mode).checked) \
  $(foreach check,$(HANDOFF_CHECKS),$(HANDOFF)/$(level)/timing/$(check).rpt) \
  $(HANDOFF)/$(level)/ir/ir.txt $(HANDOFF)/work/$(level).views_checked) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).budgets.csv) $(HANDOFF)/sps_top/top_htree.tcl

# Flat timing of both levels from the hand-off netlists and parasitics
# It runs after the other views, since its sessions take two threads each.
$(HANDOFF)/flat/flat_timing.rpt: $(HANDOFF_VIEWS)
	@scripts/flat_timing.sh --out $(@D) --top-netlist $(HANDOFF)/sps_top/sps_top.v --row-netlist $(HANDOFF)/sps_row/sps_row.v \
	  --top-spef $(HANDOFF)/sps_top/sps_top.SS.spef --row-spef $(HANDOFF)/sps_row/sps_row.SS.spef \
	  --top-spef-ff $(HANDOFF)/sps_top/sps_top.FF.spef --row-spef-ff $(HANDOFF)/sps_row/sps_row.FF.spef
	@for file in $$(find $(@D) -type f); do \
	  $(HANDOFF_RECORD) $$file $(HANDOFF)/sps_top/sps_top.v $(HANDOFF)/sps_row/sps_row.v $(HANDOFF)/sps_top/sps_top.SS.spef \
	    $(HANDOFF)/sps_row/sps_row.SS.spef $(HANDOFF)/sps_top/sps_top.FF.spef $(HANDOFF)/sps_row/sps_row.FF.spef \
	    constraints/sps_top.func.sdc constraints/sps_top.shift.sdc scripts/flat_timing.sh scripts/flat_timing.tcl || exit 1; \
	done

# Manifest of every file, its size and its source
HANDOFF_EXPECTED = $(foreach level,$(HANDOFF_LEVELS),$(level)/$(level).gds $(level)/$(level).lef $(level)/$(level).v \
  $(level)/$(level).pg.v $(level)/$(level).pins.csv $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).lib) \
  $(foreach corner,SS TT FF,$(level)/$(level).$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(level)/$(level).$(mode).sdc) \
  $(foreach check,$(HANDOFF_CHECKS),$(level)/timing/$(check).rpt) $(level)/ir/ir.txt $(level)/ir/VDD.log $(level)/ir/VSS.log \
  $(level)/$(level).budgets.csv) sps_top/top_htree.tcl sps_top/top_htree.log flat/flat_timing.rpt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,flat/flat_$(mode)_$(corner).rpt))

$(HANDOFF)/MANIFEST: $(HANDOFF)/flat/flat_timing.rpt
	@python3 scripts/handoff/manifest.py --root $(HANDOFF) write --folders sps_row sps_top flat --expect $(HANDOFF_EXPECTED)
