#!/usr/bin/env bash
# Flat timing of the top and its rows
set -euo pipefail

cd "$(dirname "$0")/.."
flow_home=${FLOW_HOME:-/opt/orfs/flow}
row_results=build/flow/sps_row/results/asap7/sps_row/base
top_results=build/flow/sps_top/results/asap7/sps_top/base
top_netlist=$top_results/6_final.v
row_netlist=$row_results/6_final.v
top_spef=$top_results/6_final.spef
row_spef=$row_results/6_final.spef
top_spef_ff=""
row_spef_ff=""
out=build/flat
corners="ss ff"
modes="func shift"

usage() {
  echo "usage: $0 [--top-netlist V] [--row-netlist V] [--top-spef SPEF] [--row-spef SPEF]" >&2
  echo "          [--top-spef-ff SPEF] [--row-spef-ff SPEF] [--out DIR] [--corners 'ss ff'] [--modes 'func shift']" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --top-netlist) top_netlist=$2 ;;
    --row-netlist) row_netlist=$2 ;;
    --top-spef) top_spef=$2 ;;
    --row-spef) row_spef=$2 ;;
    --top-spef-ff) top_spef_ff=$2 ;;
    --row-spef-ff) row_spef_ff=$2 ;;
    --out) out=$2 ;;
    --corners) corners=$2 ;;
    --modes) modes=$2 ;;
    *) usage ;;
  esac
  shift 2
done

# Check the inputs
status=0
for path in "$top_netlist" "$row_netlist" "$top_spef" "$row_spef" $top_spef_ff $row_spef_ff; do
  if [ ! -s "$path" ]; then
    echo "flat_timing: FAIL no file $path"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1
for tool in sta make; do
  command -v $tool >/dev/null || { echo "flat_timing: FAIL no $tool"; exit 1; }
done
mkdir -p "$out"

# Take each corner's libraries from the row's flow settings
libraries() {
  local name=$1
  make -s --no-print-directory -f "$flow_home/Makefile" FLOW_HOME="$flow_home" \
    DESIGN_CONFIG=flow/sps_row/config.mk WORK_HOME="$out/orfs" "print-$name" | sed -n "s/^$name: //p"
}

summary=$out/flat_timing.rpt
figures=$(mktemp)
trap 'rm -f "$figures"' EXIT
{
  echo "Flat timing of sps_top with eight sps_row netlists, $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo "Top netlist  $top_netlist"
  echo "Row netlist  $row_netlist"
  echo "Top SPEF     $top_spef${top_spef_ff:+ (ff: $top_spef_ff)}"
  echo "Row SPEF     $row_spef${row_spef_ff:+ (ff: $row_spef_ff)}"
  echo
} >"$summary"

# Run one sta session for each mode and corner
for corner in $corners; do
  case $corner in
    ss) list=SLOW_LIB_FILES; corner_top_spef=$top_spef; corner_row_spef=$row_spef ;;
    ff) list=FAST_LIB_FILES; corner_top_spef=${top_spef_ff:-$top_spef}; corner_row_spef=${row_spef_ff:-$row_spef} ;;
    *) echo "flat_timing: FAIL unknown corner $corner"; exit 1 ;;
  esac
  if ! liberty=$(libraries $list) || [ -z "$liberty" ]; then
    echo "flat_timing: FAIL no $list from flow/sps_row/config.mk"
    exit 1
  fi
  for mode in $modes; do
    sdc=constraints/sps_top.$mode.sdc
    report=$out/flat_${mode}_$corner.rpt
    log=$out/flat_${mode}_$corner.log
    echo "flat_timing: $mode.$corner: sta session, log $log"
    start=$(date +%s)
    set +e
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT=$report FLAT_SDC=$sdc FLAT_LIBERTY="$liberty" \
      FLAT_TOP_NETLIST=$top_netlist FLAT_ROW_NETLIST=$row_netlist \
      FLAT_TOP_SPEF=$corner_top_spef FLAT_ROW_SPEF=$corner_row_spef \
      sta -no_splash -threads 2 -exit scripts/flat_timing.tcl >"$log" 2>&1
    code=$?
    set -e
    seconds=$(( $(date +%s) - start ))
    grep "^flat_timing: " "$log" || true
    if [ $code -ne 0 ] || ! grep -q "^flat_timing: $mode.$corner: done" "$log"; then
      echo "flat_timing: FAIL $mode.$corner (exit $code, see $log)"
      grep -E "^(Error|flat_timing: .*FAIL)" "$log" | head -5 >>"$summary" || true
      echo "Session $mode.$corner failed after $seconds s (exit $code), see $log" >>"$summary"
      status=1
      continue
    fi
    echo "Session $mode.$corner: $seconds s, paths in $report" >>"$summary"
    grep "^FIGURE " "$report" >>"$figures"
    echo "FIGURE $mode.$corner.seconds $seconds" >>"$figures"
  done
done

# Close the summary with the figures
missed=$(grep -c " missed$" "$figures" || true)
{
  echo
  echo "Limits missed: $missed"
  echo
  cat "$figures"
} >>"$summary"
echo "flat_timing: summary in $summary, $missed limits missed"
if [ $status -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
if [ "$missed" -ne 0 ]; then
  echo "flat_timing: FAIL $missed limits missed:"
  grep " missed$" "$figures" | sed 's/^/  /'
  exit 1
fi
echo "flat_timing: complete"
