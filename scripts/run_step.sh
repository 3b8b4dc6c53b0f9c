#!/usr/bin/env bash
# Run one step of make signoff and keep its exit code
# usage: run_step.sh STATUS_DIR NAME COMMAND...   or   run_step.sh STATUS_DIR --summary
set -uo pipefail

status_dir=$1
shift
mkdir -p "$status_dir"

if [[ ${1:-} == --summary ]]; then
  failed=0
  steps=0
  for expected in ${STEPS:-row_signoff row_scan_shift row_cell_shares fourstate top_signoff top_scan_shift top_cell_shares flat_timing}; do
    file=$status_dir/$expected
    steps=$((steps + 1))
    if [[ ! -s $file ]]; then
      echo "signoff: $expected did not run"
      failed=1
      continue
    fi
    read -r code seconds <"$file"
    if [[ $code == 0 ]]; then
      echo "signoff: $expected passed in ${seconds} s"
    else
      echo "signoff: $expected FAILED (exit $code) after ${seconds} s"
      failed=1
    fi
  done
  exit $failed
fi

name=$1
shift
start=$(date +%s)
"$@"
code=$?
echo "$code $(( $(date +%s) - start ))" >"$status_dir/$name"
exit 0
