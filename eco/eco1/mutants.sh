#!/usr/bin/env bash
# Drop counter saturation mutants
# usage: eco/eco1/mutants.sh [WORK]
set -uo pipefail

cd "$(dirname "$0")/../.."
root=$(pwd)
work=$(realpath -m "${1:-build/eco1_mutants}")
tree=$work/tree
mkdir -p "$work"

# Copy the sources with every patch of the change
echo "mutants: patched copy in $tree"
if ! eco/apply.sh "$tree" eco/eco1/*.patch; then
  echo "mutants: FAIL the patches do not apply"
  exit 1
fi
mapfile -t files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"] + design["bench"]["files"]:
    print(path if path.startswith("/") else sys.argv[2] + "/" + path)
' "$tree/designs/sps_top.json" "$tree")

# Build the bench, recompiling only the C++ files that differ from the last build
build() {
  local file
  rm -rf "$work/gen"
  verilator --cc --main --exe --timing --timescale 1ns/1ps --prefix Vbench --top-module sps_tb -o bench \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$work/gen" -I"$tree/rtl" \
    "$tree/tests/fourstate/icg_model.v" "${files[@]}" >"$work/verilate.log" 2>&1 || return 1
  mkdir -p "$work/obj"
  for file in "$work"/gen/*; do
    cmp -s "$file" "$work/obj/${file##*/}" || cp "$file" "$work/obj/"
  done
  make -s -C "$work/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= bench >"$work/make.log" 2>&1
}

# Run the drop counter test, PASS, FAIL or ERROR
run_test() {
  local log=$work/$1.log
  (cd "$root" && timeout 600 "$work/obj/bench" +test=drop_saturate +period_ns=0.833) >"$log" 2>&1
  if [[ $(grep -v '^-' "$log" | grep -v '^$' | tail -n 1) == "BENCH PASS" ]]; then
    echo PASS
  elif grep -q "^BENCH FAIL" "$log"; then
    echo FAIL
  else
    echo ERROR
  fi
}

# Name, file, line as released in the change, line of the mutant
mutants=(
  "row_no_hold|rtl/sps_row_regs.sv|      if (dropped && dropped_count != 16'hFFFF) begin|      if (dropped) begin"
  "row_hold_fffe|rtl/sps_row_regs.sv|      if (dropped && dropped_count != 16'hFFFF) begin|      if (dropped && dropped_count != 16'hFFFE) begin"
  "row_hold_7fff|rtl/sps_row_regs.sv|      if (dropped && dropped_count != 16'hFFFF) begin|      if (dropped && dropped_count != 16'h7FFF) begin"
  "row_equal|rtl/sps_row_regs.sv|      if (dropped && dropped_count != 16'hFFFF) begin|      if (dropped && dropped_count == 16'hFFFF) begin"
  "row_or|rtl/sps_row_regs.sv|      if (dropped && dropped_count != 16'hFFFF) begin|      if (dropped || dropped_count != 16'hFFFF) begin"
  "row_no_drop|rtl/sps_row_regs.sv|      if (dropped && dropped_count != 16'hFFFF) begin|      if (dropped_count != 16'hFFFF) begin"
  "row_posted_count|rtl/sps_row_regs.sv|      if (dropped && dropped_count != 16'hFFFF) begin|      if (dropped && posted_count != 16'hFFFF) begin"
  "top_no_hold|rtl/sps_top_table.sv|    end else if (table_drop && dropped_count != 16'hFFFF) begin|    end else if (table_drop) begin"
  "top_hold_fffe|rtl/sps_top_table.sv|    end else if (table_drop && dropped_count != 16'hFFFF) begin|    end else if (table_drop && dropped_count != 16'hFFFE) begin"
  "top_hold_7fff|rtl/sps_top_table.sv|    end else if (table_drop && dropped_count != 16'hFFFF) begin|    end else if (table_drop && dropped_count != 16'h7FFF) begin"
  "top_equal|rtl/sps_top_table.sv|    end else if (table_drop && dropped_count != 16'hFFFF) begin|    end else if (table_drop && dropped_count == 16'hFFFF) begin"
  "top_or|rtl/sps_top_table.sv|    end else if (table_drop && dropped_count != 16'hFFFF) begin|    end else if (table_drop || dropped_count != 16'hFFFF) begin"
  "top_no_drop|rtl/sps_top_table.sv|    end else if (table_drop && dropped_count != 16'hFFFF) begin|    end else if (dropped_count != 16'hFFFF) begin"
  "top_replaced_count|rtl/sps_top_table.sv|    end else if (table_drop && dropped_count != 16'hFFFF) begin|    end else if (table_drop && replaced_count != 16'hFFFF) begin"
)

# The copy as patched must pass
echo "mutants: building the patched copy"
if ! build; then
  echo "mutants: FAIL the patched copy does not build, see $work/verilate.log and $work/make.log"
  exit 1
fi
verdict=$(run_test none)
echo "mutants: patched copy, no mutant: $verdict"
if [[ $verdict != PASS ]]; then
  echo "mutants: FAIL the test does not pass without a mutant, see $work/none.log"
  exit 1
fi

# Apply each mutant to its line, build, run and restore
survived=0
unrun=0
results=()
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file released mutant <<<"$entry"
  target=$tree/$file
  cp "$target" "$work/original.sv"
  if [[ $(grep -cxF -- "$released" "$target") != 1 ]]; then
    verdict=ERROR
    echo "mutants: $name: the line is not found exactly once in $file"
  elif ! python3 -c '
import sys
path, released, mutant = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(released + "\n", mutant + "\n"))
' "$target" "$released" "$mutant"; then
    verdict=ERROR
  elif ! build; then
    verdict=ERROR
    echo "mutants: $name: build failed, see $work/verilate.log and $work/make.log"
  else
    verdict=$(run_test "$name")
  fi
  cp "$work/original.sv" "$target"

  case $verdict in
    FAIL) result=caught ;;
    PASS) result=survived; survived=$((survived + 1)) ;;
    *) result="not run"; unrun=$((unrun + 1)) ;;
  esac
  first=$(grep -m1 "^ERROR" "$work/$name.log" 2>/dev/null | cut -c1-150)
  echo "mutants: $name: $result${first:+ ($first)}"
  results+=("$(printf '%-20s %-9s %-22s %s' "$name" "$result" "$file" "${mutant#"${mutant%%[! ]*}"}")")
done

# Table and verdict
echo
printf '%-20s %-9s %-22s %s\n' mutant result file line
printf '%s\n' "${results[@]}"
echo
if ((survived || unrun)); then
  echo "mutants: FAIL $survived survived, $unrun not run, of ${#mutants[@]}"
  exit 1
fi
echo "mutants: PASS all ${#mutants[@]} caught"
