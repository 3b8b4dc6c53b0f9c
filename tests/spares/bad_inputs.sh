#!/usr/bin/env bash
# Spare checks on bad inputs

set -uo pipefail
cd "$(dirname "$0")/../.."
odb=${1:?usage: tests/spares/bad_inputs.sh ROW_PLACED_ODB}
out=${OUT:-build/spares/bad_inputs}
mkdir -p "$out"
failures=0

# Run a check through the flow's make and expect a failing line for each pattern
expect_fail() {
  local title=$1 target=$2 patterns=$3 pattern
  shift 3
  echo "bad_inputs: $title ($target)"
  if make --no-print-directory -f flow/flow.mk "$target" "$@" >"$out/$title.$target.log" 2>&1; then
    echo "bad_inputs: $title: FAIL $target passed"
    failures=$((failures + 1))
    return
  fi
  IFS=';' read -ra patterns <<<"$patterns"
  for pattern in "${patterns[@]}"; do
    if grep -q -- "$pattern" "$out/$title.$target.log"; then
      echo "bad_inputs: $title: rejected as expected: $(grep -m1 -- "$pattern" "$out/$title.$target.log" | sed 's/^.*FAIL/FAIL/')"
    else
      echo "bad_inputs: $title: FAIL no line of $target matches '$pattern'"
      failures=$((failures + 1))
    fi
  done
}

# Check the good row first
echo "bad_inputs: good row"
if ! make --no-print-directory -f flow/flow.mk row-spares ROW_SPARE_ODB="$odb" SPARE_LOG=spare_bad_good >"$out/good.log" 2>&1; then
  grep "spare_report" "$out/good.log" | tail -5
  echo "bad_inputs: FAIL the good row does not pass (see $out/good.log)"
  exit 1
fi

# Break one group in a copy of the database each
for fault in missing_gate gate_free unpowered flop_frozen flop_gated flop_unchained group_removed; do
  SPARE_ODB=$odb SPARE_BAD_ODB=$out/$fault.odb SPARE_FAULT=$fault SPARE_GROUP=3 \
    openroad -exit -no_splash -threads 1 tests/spares/break_spares.tcl >"$out/$fault.break.log" 2>&1
  if ! grep -q "^break_spares: $fault in group" "$out/$fault.break.log"; then
    echo "bad_inputs: FAIL no $fault fault made (see $out/$fault.break.log)"
    failures=$((failures + 1))
  fi
done
report() { expect_fail "$1" row-spares "$2" ROW_SPARE_ODB="$out/$1.odb" SPARE_LOG=spare_bad_$1; }
report missing_gate "FAIL groups"
report gate_free "FAIL gates dont_touch"
report unpowered "FAIL supplies"
report flop_frozen "FAIL flops free"
report flop_gated "FAIL flop clocks"
report flop_unchained "FAIL flop chains"
report group_removed "FAIL groups;FAIL reach"
expect_fail group_removed row-check-odb "FAIL spare groups;FAIL spare reach" CHECK_ODB="$out/group_removed.odb" CHECK_LOG=3_check_bad

# Inputs that leave nothing to judge
expect_fail no_database row-spares "FAIL cannot read" ROW_SPARE_ODB="$out/none.odb" SPARE_LOG=spare_bad_none
expect_fail no_plan row-spares "FAIL plan" ROW_SPARE_ODB="$odb" SPARE_PLAN= SPARE_LOG=spare_bad_plan

if ((failures)); then
  echo "bad_inputs: FAIL $failures bad inputs passed"
  exit 1
fi
echo "bad_inputs: PASS every bad input was rejected"
