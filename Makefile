# Dunedin-SPS build

PYTHON ?= python3
SIGNOFF ?= signoff
BUILD ?= build

.PHONY: all test ci ci-function-top ci-function-row ci-coverage-top ci-drop-mutants ci-flow model-test cases cases-check elab-check \
        fourstate bench bench-row bench-top bench-mutants drop-mutants drop-saturate-base coverage-top early early-row early-top early-top-placed \
        floorplan-check place signoff flat-timing scan-shift scan-shift-row scan-shift-top scan-shift-bad \
        cell-shares cell-shares-bad spares spares-bad view-slew-limit clean

all: ci

# Model and vectors
model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# Elaboration at every bitmap width
elab-check:
	scripts/check_elaboration.sh

# Four-state reset check in Icarus
fourstate:
	tests/fourstate/run.sh

# Bench through signoff, one output folder per run
SIGNOFF_CORES ?= 4
ROW_PLACED = build/flow/sps_row/results/asap7/sps_row/base/3_place.odb
TOP_SYNTH = build/flow/sps_top/results/asap7/sps_top/base/1_2_yosys.v
TOP_PLACED = build/flow/sps_top/results/asap7/sps_top/base/3_place.odb

bench: bench-row bench-top

bench-row:
	$(SIGNOFF) run signoff/sps_row.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bench_row

bench-top:
	$(SIGNOFF) run signoff/sps_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bench_top

# Bench and mutants of the top in one run
bench-mutants:
	$(SIGNOFF) run signoff/sps_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/mutants_top

# Hand-written mutants of the drop counters' hold conditions, each against drop_saturate
# The mutants check of signoff draws its own sample and cannot be pointed at
# these two lines, so they are run here.
drop-mutants:
	OUT=$(BUILD)/drop_mutants scripts/drop_mutants.sh

# drop_saturate must fail the bench on a copy with release 1.0.1's wrapping counters
drop-saturate-base:
	OUT=$(BUILD)/drop_saturate_base RUN=$(BUILD)/signoff/drop_saturate_base SIGNOFF=$(SIGNOFF) \
	  SIGNOFF_CORES=$(SIGNOFF_CORES) scripts/drop_saturate_base.sh

# Coverage of the top on its own
coverage-top:
	$(SIGNOFF) run signoff/sps_top.toml --only lock,design,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/coverage_top

include flow/flow.mk

# Constraints and taps before routing
early: early-row early-top

early-row: row-place
	$(SIGNOFF) run signoff/sps_row.toml --early $(ROW_PLACED) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early_row

early-top: top-synth
	$(SIGNOFF) run signoff/sps_top.toml --early $(TOP_SYNTH) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early_top

early-top-placed: top-place
	$(SIGNOFF) run signoff/sps_top.toml --early $(TOP_PLACED) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early_top_placed

# Scan shift simulation through every chain
SCAN_ROW_ODB ?= $(ROW_PLACED)
SCAN_TOP_ODB ?= $(TOP_PLACED)

scan-shift: scan-shift-row scan-shift-top

scan-shift-row:
	OUT=$(BUILD)/scan/row scripts/scan_shift.sh row $(SCAN_ROW_ODB)

scan-shift-top:
	OUT=$(BUILD)/scan/top scripts/scan_shift.sh top $(SCAN_TOP_ODB) $(SCAN_ROW_ODB)

scan-shift-bad:
	OUT=$(BUILD)/scan/bad_inputs tests/scan/bad_inputs.sh $(SCAN_ROW_ODB)

# Hold-buffer and SLVT shares of the routed levels, and their bad inputs
cell-shares:
	SHARES_ODB=$(ROW_FINAL) SHARES_LEVEL=sps_row openroad -exit -no_splash scripts/cell_shares.tcl
	SHARES_ODB=$(TOP_FINAL) SHARES_LEVEL=sps_top openroad -exit -no_splash scripts/cell_shares.tcl

cell-shares-bad:
	OUT=$(BUILD)/shares/bad_inputs tests/shares/bad_input.sh $(ROW_FINAL)

# Spare groups of the placed levels, and their bad inputs
spares: row-spares top-spares

spares-bad:
	OUT=$(BUILD)/spares/bad_inputs tests/spares/bad_inputs.sh $(ROW_PLACED)

# Flat timing of both levels, one sta session a mode and corner
FLAT_ARGS ?=

flat-timing:
	scripts/flat_timing.sh --out $(BUILD)/flat $(FLAT_ARGS)

# Both levels to GDS, then sign-off and the own checks, outside CI
# The row's sign-off runs beside the top's flow; the top's sign-off waits
# for it, since it takes each row's power from the row's own run. Every step
# runs, each leaves its exit code in build/status/, and the target fails at
# the end if any of them failed.
ROW_FINAL = build/flow/sps_row/results/asap7/sps_row/base/6_final.odb
TOP_FINAL = build/flow/sps_top/results/asap7/sps_top/base/6_final.odb
STATUS = $(BUILD)/status
STEP = scripts/run_step.sh $(STATUS)

.PHONY: signoff-steps signoff-row signoff-top

SIGNOFF_STEPS = row_signoff row_scan_shift row_cell_shares row_spares fourstate \
  top_signoff top_scan_shift top_cell_shares top_spares flat_timing

signoff:
	rm -rf $(STATUS)
	$(MAKE) -j2 signoff-steps
	STEPS="$(SIGNOFF_STEPS)" scripts/run_step.sh $(STATUS) --summary

signoff-steps: signoff-row signoff-top

signoff-row: row-final
	$(STEP) row_signoff $(SIGNOFF) run signoff/sps_row.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/row
	OUT=$(BUILD)/scan/row $(STEP) row_scan_shift scripts/scan_shift.sh row $(ROW_FINAL)
	SHARES_ODB=$(ROW_FINAL) SHARES_LEVEL=sps_row $(STEP) row_cell_shares openroad -exit -no_splash scripts/cell_shares.tcl
	$(STEP) row_spares $(MAKE) --no-print-directory -f flow/flow.mk ROW_SPARE_ODB=$(ROW_FINAL) \
	  SPARE_LOG=spare_report_final row-spares
	$(STEP) fourstate tests/fourstate/run.sh

signoff-top: top-final signoff-row
	$(STEP) top_signoff $(SIGNOFF) run signoff/sps_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/top
	OUT=$(BUILD)/scan/top $(STEP) top_scan_shift scripts/scan_shift.sh top $(TOP_FINAL) $(ROW_FINAL)
	SHARES_ODB=$(TOP_FINAL) SHARES_LEVEL=sps_top $(STEP) top_cell_shares openroad -exit -no_splash scripts/cell_shares.tcl
	$(STEP) top_spares $(MAKE) --no-print-directory -f flow/flow.mk TOP_SPARE_ODB=$(TOP_FINAL) \
	  SPARE_LOG=spare_report_final top-spares
	$(STEP) flat_timing scripts/flat_timing.sh --out $(BUILD)/flat

# The BDD check of an equivalence miter, on a miter that must fail it
# It stands in where signoff's equiv leaves points undecided.
equiv-bdd-bad:
	@mkdir -p $(BUILD)/equiv_bdd_bad
	@yosys-abc -c "read_blif tests/cases/equiv_bdd_bad.blif; strash; write_aiger $(BUILD)/equiv_bdd_bad/abc.aig" >/dev/null
	@if scripts/equiv_bdd.sh $(BUILD)/equiv_bdd_bad; then echo "equiv-bdd-bad: FAIL the check passed a miter that differs"; exit 1; \
	else echo "equiv-bdd-bad: the check failed the miter that differs, as it must"; fi

# Input slew limit of the row's slow view, at the slews of a routed top
view-slew-limit:
	OUT=$(BUILD)/slew/view_limit tests/slew/view_limit.sh build/flow/sps_row/abstract/sps_row_slow.lib

# Floorplan targets of the placed levels
floorplan-check: row-check

# Quick checks that need no layout
test: model-test cases-check elab-check fourstate bench

# Continuous integration: five lanes side by side
# The two longest lanes get the most cores, and the top's coverage has a
# lane of its own, so that no lane runs two sign-off runs in turn.
ci-function-top: model-test cases-check elab-check fourstate
	$(MAKE) SIGNOFF_CORES=5 bench-mutants

ci-function-row:
	$(MAKE) SIGNOFF_CORES=4 bench-row

ci-coverage-top:
	$(MAKE) SIGNOFF_CORES=3 coverage-top

ci-drop-mutants:
	$(MAKE) drop-mutants

ci-flow:
	$(MAKE) FLOW_CORES=6 row-check
	$(MAKE) FLOW_CORES=6 early-row
	$(MAKE) FLOW_CORES=6 ROW_VIEW_STAGE=place early-top
	$(MAKE) view-slew-limit

ci:
	$(MAKE) -j5 --output-sync=target ci-function-top ci-function-row ci-coverage-top ci-drop-mutants ci-flow

# Both levels through placement
place: row-check top-check early-row early-top-placed

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/elab $(BUILD)/fourstate $(BUILD)/scan
include flow/handoff.mk
