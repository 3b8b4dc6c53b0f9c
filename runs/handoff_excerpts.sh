#!/usr/bin/env bash
# Hand-off excerpts for the run records
# Usage: runs/handoff_excerpts.sh HANDOFF_DIR "TITLE" >runs/FILE.txt

set -euo pipefail
handoff=${1:?usage: runs/handoff_excerpts.sh HANDOFF_DIR TITLE}
title=${2:?usage: runs/handoff_excerpts.sh HANDOFF_DIR TITLE}

# Check that every report is there
reports=(sps_row/ir/ir.txt sps_top/ir/ir.txt)
for level in sps_row sps_top; do
  for run in func_SS func_FF shift_SS shift_FF; do
    reports+=("$level/timing/$run.rpt")
  done
done
for report in "${reports[@]}"; do
  [[ -s $handoff/$report ]] || { echo "handoff_excerpts: FAIL no $handoff/$report" >&2; exit 1; }
done

echo "$title, written by runs/handoff_excerpts.sh from $handoff."

# Copy the IR summaries whole
for report in "${reports[@]:0:2}"; do
  printf '\n=== %s\n' "$report"
  cat "$handoff/$report"
done

# Keep each timing report's header and the first slack of each section
# The FIGURE lines at the end repeat those slacks, so they are left out.
for report in "${reports[@]:2}"; do
  printf '\n=== %s: header and worst slack of each report\n' "$report"
  awk -v report="$report" '
    NR <= 5 { print; next }
    /^== Figures/ { figures = 1 }
    figures { next }
    /^== / { if (section != "" && !found) missing = missing " [" section "]"; section = $0; found = 0; next }
    section != "" && !found && /slack \(/ { print section " -> " $0; found = 1 }
    END {
      if (section != "" && !found) missing = missing " [" section "]"
      if (missing != "") { print "handoff_excerpts: FAIL no slack in " report ":" missing > "/dev/stderr"; exit 1 }
    }' "$handoff/$report"
done
