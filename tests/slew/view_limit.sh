#!/usr/bin/env bash
# Input slew limit of the row's timing view
set -euo pipefail

view=${1:?usage: tests/slew/view_limit.sh ROW_VIEW.lib}
out=${OUT:-build/slew/view_limit}
mkdir -p "$out"
if [[ ! -s $view ]]; then
  echo "view_limit: FAIL no view $view"
  exit 1
fi

# Copy the view, and a copy without its input limit
cp "$view" "$out/sps_row.lib"
sed '/^[[:space:]]*max_transition[[:space:]]*:/d' "$view" >"$out/sps_row_no_limit.lib"

# Judge the slews with the view, then without its limit
echo "view_limit: $view, with its limit"
SLEW_VIEW=$out/sps_row.lib SLEW_EXPECT=limit sta -no_splash -exit tests/slew/view_limit.tcl </dev/null >"$out/limit.log" 2>&1 || true
grep '^view_limit:' "$out/limit.log" || true
echo "view_limit: the same view without its limit must pass every slew"
SLEW_VIEW=$out/sps_row_no_limit.lib SLEW_EXPECT=none sta -no_splash -exit tests/slew/view_limit.tcl </dev/null >"$out/no_limit.log" 2>&1 || true
grep '^view_limit:' "$out/no_limit.log" || true

if grep -qx 'view_limit: PASS' "$out/limit.log" && grep -qx 'view_limit: PASS' "$out/no_limit.log"; then
  echo "view_limit: PASS the view's limit flags 417.7 and 384.5 ps, which the view without it passes"
  exit 0
fi
echo "view_limit: FAIL see $out/limit.log and $out/no_limit.log"
exit 1
