# Dunedin-SPS build

PYTHON ?= python3
SIGNOFF ?= signoff
BUILD ?= build

.PHONY: all test ci model-test cases cases-check elab-check fourstate bench bench-row bench-top \
        mutants early early-row early-top floorplan-check signoff clean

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

# Bench through signoff, one output folder per level
bench: bench-row bench-top

bench-row:
	$(SIGNOFF) run signoff/sps_row.toml --only lock,design,bench --out $(BUILD)/signoff/bench_row

bench-top:
	$(SIGNOFF) run signoff/sps_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

mutants:
	$(SIGNOFF) run signoff/sps_top.toml --only mutants --out $(BUILD)/signoff/mutants_top

include flow/flow.mk

test: model-test cases-check elab-check fourstate bench

ci: test row-place early floorplan-check

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
