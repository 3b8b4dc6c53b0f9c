#!/usr/bin/env bash
# Functional ECO on a routed level
# usage: eco/run.sh LEVEL START_RESULTS WORK_HOME SCRIPT [MAKE_VARIABLE=VALUE...]
# ECO_COUNTER, ECO_TERM and ECO_PREFIX name the change for SCRIPT.
set -euo pipefail

level=$1
start=$2
work=$3
script=$4
shift 4
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cores=${FLOW_CORES:-8}
results=$work/results/asap7/$level/base
objects=$work/objects/asap7/$level/base
reports=$work/reports/asap7/$level/base
logs=$work/logs/asap7/$level/base

orfs() {
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory -f "$flow_home/Makefile" \
    FLOW_HOME="$flow_home" NUM_CORES="$cores" DESIGN_CONFIG="flow/$level/config.mk" WORK_HOME="$work" "$@"
}

step() {
  local name=$1
  shift
  echo "eco: $level: $name"
  if ! orfs run RUN_SCRIPT="$1" RUN_LOG_NAME_STEM="$name" "${@:2}" >"$logs/$name.out" 2>&1; then
    echo "eco: $level: FAIL in $name, see $logs/$name.log"
    exit 1
  fi
}

for file in "$start/6_final.odb" "$start/6_final.def" "$start/6_final.sdc"; do
  if [[ ! -s $file ]]; then
    echo "eco: $level: FAIL no start file $file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$results" "$objects" "$reports" "$logs"
export ECO_START_ODB=$start/6_final.odb ECO_START_SDC=$start/6_final.sdc

# Rank the free sites
lefs=$(orfs print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS "$@" | sed 's/^[A-Z_]*: //' | tr ' ' '\n' | grep '\.lef$')
python3 eco/held_nets.py sites "$start/6_final.def" "$ECO_COUNTER" "$objects/eco_gaps.txt" --lef $lefs

# Edit the netlist and place the new cells
ECO_FILL_GAPS=$objects/eco_gaps.txt step eco_edit "$script" "$@"

# Route the touched nets alone, with every other wire held
python3 eco/held_nets.py hold "$objects/eco_edit.def" "$objects/eco_nets.txt" "$objects/eco_held.def" --lef $lefs
rm -f "$objects/eco_blockages.txt"
round=1
while true; do
  ECO_HELD_DEF=$objects/eco_held.def ECO_ROUTED_DEF=$objects/eco_routed.def ECO_DRC_REPORT=$reports/eco_drc.rpt \
    step eco_route_$round eco/route_listed.tcl "$@"
  python3 eco/held_nets.py splice "$objects/eco_edit.def" "$objects/eco_routed.def" "$objects/eco_nets.txt" \
    "$objects/eco_spliced.def"
  ECO_SPLICED_DEF=$objects/eco_spliced.def ECO_NETS=$objects/eco_nets.txt ECO_CHECK_REPORT=$reports/eco_check_$round.rpt \
    step eco_load_$round eco/load_def.tcl "$@"

  # Block where the new wires came too near held ones, and route again
  : >"$objects/eco_markers.txt"
  if python3 eco/held_nets.py markers "$reports/eco_check_$round.rpt" "$objects/eco_nets.txt" "$objects/eco_markers.txt"; then
    break
  fi
  if (( round == 4 )); then
    echo "eco: $level: FAIL markers left on the touched nets after $round routing rounds"
    exit 1
  fi
  cat "$objects/eco_markers.txt" >>"$objects/eco_blockages.txt"
  python3 eco/held_nets.py hold "$objects/eco_edit.def" "$objects/eco_nets.txt" "$objects/eco_held.def" --lef $lefs
  python3 eco/held_nets.py block "$objects/eco_held.def" "$objects/eco_blockages.txt"
  round=$((round + 1))
done

# Final report and layout, as the flow makes them
echo "eco: $level: final report and GDS"
cp "$start/6_final.sdc" "$results/6_final.sdc"
if ! orfs do-6_report do-gds "$@" >"$logs/eco_finish.out" 2>&1; then
  echo "eco: $level: FAIL in the final report or GDS, see $logs/eco_finish.out"
  exit 1
fi
for file in 6_final.odb 6_final.v 6_final.spef 6_final.def 6_final.gds; do
  if [[ ! -s $results/$file ]]; then
    echo "eco: $level: FAIL no $results/$file"
    exit 1
  fi
done
echo "eco: $level: done, $results/6_final.odb"
