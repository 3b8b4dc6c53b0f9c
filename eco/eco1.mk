# Functional ECO 1: saturating drop counters

ECO1 = build/eco1
ECO1_PATCHES = eco/eco1/1-rtl.patch eco/eco1/2-model.patch eco/eco1/3-bench.patch
ECO1_SCRIPTS = eco/run.sh eco/held_nets.py eco/route_listed.tcl eco/load_def.tcl eco/eco1/eco.tcl
ECO1_ROW = $(ECO1)/flow/sps_row/results/asap7/sps_row/base
ECO1_TOP = $(ECO1)/flow/sps_top/results/asap7/sps_top/base
ECO1_ROW_VIEWS = $(ECO1)/flow/sps_row/abstract
ECO1_ROW_CHANGE = ECO_COUNTER='^u_regs\.dropped_count\[(\d+)\]' ECO_TERM='u_report.report_first$$_DFF_P_/QN' ECO_PREFIX=drop_sat
ECO1_TOP_CHANGE = ECO_COUNTER='^u_table\.dropped_count\[(\d+)\]' ECO_TERM='_13781_/Y' ECO_PREFIX=drop_sat
ECO1_TOP_VARIABLES = ROW_VIEWS=$(ECO1_ROW_VIEWS) ADDITIONAL_GDS=$(ECO1_ROW)/6_final.gds

# A stage reruns when the content of its inputs changes
ECO1_STAMP = cat $(1) | sha256sum | cut -c1-64
ECO1_FRESH = [ -s $(2) ] && [ "$$(cat $(1) 2>/dev/null)" = "$$($(call ECO1_STAMP,$(3)))" ]

.PHONY: eco1-tree eco1-base-tree eco1-synth eco1-row eco1-row-views eco1-top eco1 eco1-model-test \
        eco1-bench eco1-bench-base eco1-mutants equiv-bdd-bad handoff

# Patched copies of the sources
eco1-tree:
	eco/apply.sh $(ECO1)/tree $(ECO1_PATCHES)

# The new tests on the frozen RTL
eco1-base-tree:
	eco/apply.sh $(ECO1)/base $(filter-out eco/eco1/1-rtl.patch,$(ECO1_PATCHES))

eco1-model-test: eco1-tree
	cd $(ECO1)/tree && $(PYTHON) -m pytest -q tests

# Synthesis of the patched RTL, the reference for equivalence
eco1-synth: eco1-tree eco1-row-views
	$(ORFS) DESIGN_CONFIG=flow/sps_row/config.mk WORK_HOME=$(ECO1)/synth/sps_row \
	  VERILOG_FILES="$$(echo $$(ls $(ECO1)/tree/rtl/sps_*.sv | grep -v /sps_top))" \
	  VERILOG_INCLUDE_DIRS=$(ECO1)/tree/rtl synth
	$(ORFS) DESIGN_CONFIG=flow/sps_top/config.mk WORK_HOME=$(ECO1)/synth/sps_top $(ECO1_TOP_VARIABLES) \
	  VERILOG_FILES="$$(echo $$(ls $(ECO1)/tree/rtl/sps_*.sv | grep -v '/sps_ram_128x64\|/sps_row'))" \
	  VERILOG_INCLUDE_DIRS=$(ECO1)/tree/rtl synth

# The row's change on its routed database
ECO1_ROW_INPUTS = $(ROW_RESULTS)/6_final.odb $(ROW_RESULTS)/6_final.def $(ROW_RESULTS)/6_final.sdc $(ECO1_SCRIPTS)

eco1-row: row-final
	@if $(call ECO1_FRESH,$(ECO1)/sps_row.stamp,$(ECO1_ROW)/6_final.gds,$(ECO1_ROW_INPUTS)); then \
	  echo "eco1: row is up to date"; \
	else \
	  rm -f $(ECO1)/sps_row.stamp && \
	  $(ECO1_ROW_CHANGE) FLOW_CORES=$(FLOW_CORES) eco/run.sh sps_row $(ROW_RESULTS) $(ECO1)/flow/sps_row eco/eco1/eco.tcl && \
	  $(call ECO1_STAMP,$(ECO1_ROW_INPUTS)) >$(ECO1)/sps_row.stamp; \
	fi

# The changed row's views, one corner a session
eco1-row-views: eco1-row
	@if $(call ECO1_FRESH,$(ECO1)/sps_row_views.stamp,$(ECO1_ROW_VIEWS)/sps_row.lef,$(ECO1_ROW)/6_final.odb $(ECO1_ROW)/6_final.spef flow/scripts/row_abstract.tcl); then \
	  echo "eco1: row views are up to date"; \
	else \
	  rm -rf $(ECO1_ROW_VIEWS) $(ECO1)/sps_row_views.stamp && \
	  for corner in fast typ slow; do \
	    $(ROW_FLOW) WORK_HOME=$(ECO1)/flow/sps_row run RUN_SCRIPT=flow/scripts/row_abstract.tcl \
	      RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_ODB=$(ECO1_ROW)/6_final.odb \
	      ABSTRACT_SPEF=$(ECO1_ROW)/6_final.spef ABSTRACT_DIR=$(ECO1_ROW_VIEWS) || exit 1; \
	  done && \
	  test -s $(ECO1_ROW_VIEWS)/sps_row.lef && test -s $(ECO1_ROW_VIEWS)/sps_row_fast.lib && \
	  $(call ECO1_STAMP,$(ECO1_ROW)/6_final.odb $(ECO1_ROW)/6_final.spef flow/scripts/row_abstract.tcl) >$(ECO1)/sps_row_views.stamp; \
	fi

# The top's change on its routed database, with the changed rows
ECO1_TOP_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.sdc $(ECO1_SCRIPTS) \
  $(ECO1_ROW_VIEWS)/sps_row.lef $(ECO1_ROW_VIEWS)/sps_row_slow.lib $(ECO1_ROW_VIEWS)/sps_row_fast.lib $(ECO1_ROW)/6_final.gds

eco1-top: top-final eco1-row-views
	@if $(call ECO1_FRESH,$(ECO1)/sps_top.stamp,$(ECO1_TOP)/6_final.gds,$(ECO1_TOP_INPUTS)); then \
	  echo "eco1: top is up to date"; \
	else \
	  rm -f $(ECO1)/sps_top.stamp && \
	  $(ECO1_TOP_CHANGE) FLOW_CORES=$(FLOW_CORES) eco/run.sh sps_top $(TOP_RESULTS) $(ECO1)/flow/sps_top eco/eco1/eco.tcl \
	    $(ECO1_TOP_VARIABLES) && \
	  $(call ECO1_STAMP,$(ECO1_TOP_INPUTS)) >$(ECO1)/sps_top.stamp; \
	fi

eco1: eco1-tree eco1-synth eco1-top

# Release 1.1 hand-off from the ECO databases and their sign-off runs
# The clock tree is release 1.0.1's, so the H-tree summary comes from its log.
handoff: eco1-top
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(BUILD)/handoff \
	  HANDOFF_ROW_RESULTS=$(ECO1_ROW) HANDOFF_TOP_RESULTS=$(ECO1_TOP) \
	  HANDOFF_ROW_RUN=$(BUILD)/signoff/row_eco1 HANDOFF_TOP_RUN=$(BUILD)/signoff/top_eco1

# The BDD check of an equivalence miter, on a miter that must fail it
equiv-bdd-bad:
	@mkdir -p $(BUILD)/equiv_bdd_bad
	@yosys-abc -c "read_blif tests/cases/equiv_bdd_bad.blif; strash; write_aiger $(BUILD)/equiv_bdd_bad/abc.aig" >/dev/null
	@if scripts/equiv_bdd.sh $(BUILD)/equiv_bdd_bad; then echo "equiv-bdd-bad: FAIL the check passed a miter that differs"; exit 1; \
	else echo "equiv-bdd-bad: the check failed the miter that differs, as it must"; fi

# The saturation run on release 1.0.1's RTL, which must fail there
eco1-bench-base: eco1-base-tree
	@if $(SIGNOFF) run signoff/sps_row_eco1.toml --only design,bench -D tree=$(ECO1)/base -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/bench_eco1_base; then \
	  echo "eco1-bench-base: FAIL the bench passed on release 1.0.1's wrapping counters"; exit 1; \
	fi; \
	if grep -q "BENCH FAIL" $(BUILD)/signoff/bench_eco1_base/bench/run.test=drop_saturate.log; then \
	  echo "eco1-bench-base: drop_saturate fails on release 1.0.1's RTL, as it must:"; \
	  grep -m1 "BENCH FAIL" $(BUILD)/signoff/bench_eco1_base/bench/run.test=drop_saturate.log; \
	else \
	  echo "eco1-bench-base: FAIL the bench failed, but not in drop_saturate"; exit 1; \
	fi

# Hand-written mutants of the changed lines, each against drop_saturate
eco1-mutants:
	eco/eco1/mutants.sh $(ECO1)/mutants
