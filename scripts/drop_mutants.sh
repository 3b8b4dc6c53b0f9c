#!/usr/bin/env bash
# Drop counter mutants
set -uo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
out=$(realpath -m "${OUT:-build/drop_mutants}")
test_name=drop_saturate

for tool in verilator make python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "drop_mutants: FAIL no $tool"
    exit 1
  fi
done

# Copy the RTL, which takes one mutant at a time
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
echo "drop_mutants: RTL copied to $out/rtl"

# Read the bench files and the core clock period from the top's design file
mapfile -t files < <(python3 -c '
import json, sys
design = json.load(open("designs/sps_top.json"))
for path in design["files"] + design["bench"]["files"]:
    print(sys.argv[1] + "/" + path if path.startswith("rtl/") else path)
' "$out")
period_ns=$(python3 -c 'import json; print(json.load(open("designs/sps_top.json"))["clocks"][0]["period_ns"])')
if ((${#files[@]} == 0)) || [[ -z $period_ns ]]; then
  echo "drop_mutants: FAIL designs/sps_top.json gives no files or no clock period"
  exit 1
fi

# Build the bench, recompiling only the C++ files that differ from the last build
build() {
  local file
  rm -rf "$out/gen"
  verilator --cc --main --exe --timing --timescale 1ns/1ps --prefix Vbench --top-module sps_tb -o bench \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/gen" -I"$out/rtl" \
    tests/fourstate/icg_model.v "${files[@]}" >"$out/verilate.log" 2>&1 || return 1
  mkdir -p "$out/obj"
  for file in "$out"/gen/*; do
    cmp -s "$file" "$out/obj/${file##*/}" || cp "$file" "$out/obj/"
  done
  make -s -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= bench >"$out/make.log" 2>&1
}

# Run the test from the project's root, giving PASS, FAIL or ERROR
run_test() {
  local log=$out/$1.log
  timeout 600 "$out/obj/bench" +test=$test_name +period_ns="$period_ns" >"$log" 2>&1
  if [[ $(grep -v '^-' "$log" | grep -v '^$' | tail -n 1) == "BENCH PASS" ]]; then
    echo PASS
  elif grep -q "^BENCH FAIL" "$log"; then
    echo FAIL
  else
    echo ERROR
  fi
}

# Name, file, line as in rtl/, line of the mutant
row_line="      if (dropped && dropped_count != 16'hFFFF) begin"
top_line="    end else if (table_drop && dropped_count != 16'hFFFF) begin"
mutants=(
  "row_no_hold|rtl/sps_row_regs.sv|$row_line|      if (dropped) begin"
  "row_hold_fffe|rtl/sps_row_regs.sv|$row_line|      if (dropped && dropped_count != 16'hFFFE) begin"
  "row_hold_7fff|rtl/sps_row_regs.sv|$row_line|      if (dropped && dropped_count != 16'h7FFF) begin"
  "row_equal|rtl/sps_row_regs.sv|$row_line|      if (dropped && dropped_count == 16'hFFFF) begin"
  "row_or|rtl/sps_row_regs.sv|$row_line|      if (dropped || dropped_count != 16'hFFFF) begin"
  "row_no_drop|rtl/sps_row_regs.sv|$row_line|      if (dropped_count != 16'hFFFF) begin"
  "row_posted_count|rtl/sps_row_regs.sv|$row_line|      if (dropped && posted_count != 16'hFFFF) begin"
  "top_no_hold|rtl/sps_top_table.sv|$top_line|    end else if (table_drop) begin"
  "top_hold_fffe|rtl/sps_top_table.sv|$top_line|    end else if (table_drop && dropped_count != 16'hFFFE) begin"
  "top_hold_7fff|rtl/sps_top_table.sv|$top_line|    end else if (table_drop && dropped_count != 16'h7FFF) begin"
  "top_equal|rtl/sps_top_table.sv|$top_line|    end else if (table_drop && dropped_count == 16'hFFFF) begin"
  "top_or|rtl/sps_top_table.sv|$top_line|    end else if (table_drop || dropped_count != 16'hFFFF) begin"
  "top_no_drop|rtl/sps_top_table.sv|$top_line|    end else if (dropped_count != 16'hFFFF) begin"
  "top_replaced_count|rtl/sps_top_table.sv|$top_line|    end else if (table_drop && replaced_count != 16'hFFFF) begin"
)

# Check that the RTL as it stands passes
echo "drop_mutants: building the bench on the RTL as it stands"
started=$SECONDS
if ! build; then
  echo "drop_mutants: FAIL the bench does not build, see $out/verilate.log and $out/make.log"
  exit 1
fi
verdict=$(run_test none)
echo "drop_mutants: no mutant: $verdict ($((SECONDS - started)) s)"
if [[ $verdict != PASS ]]; then
  echo "drop_mutants: FAIL $test_name does not pass without a mutant, see $out/none.log"
  exit 1
fi

# Apply each mutant to its line, build, run and restore
survived=0
unrun=0
number=0
results=()
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file line mutant <<<"$entry"
  number=$((number + 1))
  started=$SECONDS
  target=$out/$file
  cp "$target" "$out/original.sv"
  if [[ $(grep -cxF -- "$line" "$target") != 1 ]]; then
    verdict=ERROR
    echo "drop_mutants: $name: the line is not found exactly once in $file"
  elif ! python3 -c '
import sys
path, line, mutant = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(line + "\n", mutant + "\n"))
' "$target" "$line" "$mutant"; then
    verdict=ERROR
  elif ! build; then
    verdict=ERROR
    echo "drop_mutants: $name: build failed, see $out/verilate.log and $out/make.log"
  else
    verdict=$(run_test "$name")
  fi
  cp "$out/original.sv" "$target"

  case $verdict in
    FAIL) result=caught ;;
    PASS) result=survived; survived=$((survived + 1)) ;;
    *) result="not run"; unrun=$((unrun + 1)) ;;
  esac
  first=$(grep -m1 "^ERROR" "$out/$name.log" 2>/dev/null | cut -c1-150)
  echo "drop_mutants: [$number/${#mutants[@]}] $name: $result, $((SECONDS - started)) s${first:+ ($first)}"
  results+=("$(printf '%-20s %-9s %-22s %s' "$name" "$result" "$file" "${mutant#"${mutant%%[! ]*}"}")")
done

# Print the table and the verdict
echo
printf '%-20s %-9s %-22s %s\n' mutant result file line
printf '%s\n' "${results[@]}"
echo
if ((survived || unrun)); then
  echo "drop_mutants: FAIL $survived survived, $unrun not run, of ${#mutants[@]}"
  exit 1
fi
echo "drop_mutants: PASS all ${#mutants[@]} caught"
