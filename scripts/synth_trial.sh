#!/usr/bin/env bash
# Unit synthesis trial
# usage: scripts/synth_trial.sh OUT PATCH CHANGED_MODULE...
# Synthesizes both levels from the committed RTL and from a copy with PATCH
# applied, and compares the netlist of every unit. Only the named modules
# may differ, and each of them must.
set -uo pipefail

cd "$(dirname "$0")/.."
if [[ $# -lt 3 ]]; then
  echo "usage: scripts/synth_trial.sh OUT PATCH CHANGED_MODULE..." >&2
  exit 2
fi
out=$(realpath -m "$1")
patch=$(realpath "$2") || { echo "synth_trial: FAIL no patch $2"; exit 1; }
shift 2
changed=("$@")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
row_views=${ROW_VIEWS:-$(pwd)/build/flow/sps_row/abstract}
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*'

# Check the row's timing view, which the top reads
if [[ ! -s $row_views/sps_row_slow.lib ]]; then
  echo "synth_trial: FAIL no row timing view in $row_views (make ROW_VIEW_STAGE=place row-abstract)"
  exit 1
fi

# Copy the committed tree twice and patch the second copy
rm -rf "$out"
mkdir -p "$out"
for side in committed patched; do
  mkdir -p "$out/$side/tree"
  git ls-files | tar -cf - -T - | tar -xf - -C "$out/$side/tree"
done
echo "synth_trial: applying $patch"
if ! patch -p1 -s -d "$out/patched/tree" --no-backup-if-mismatch -r - <"$patch"; then
  echo "synth_trial: FAIL the patch does not apply"
  exit 1
fi

# Synthesize both levels on both sides
# Each side runs from its own tree, so the source paths in the netlists match.
for side in committed patched; do
  for level in sps_row sps_top; do
    echo "synth_trial: synthesizing $level, $side RTL"
    (cd "$out/$side/tree" && make -j1 --no-print-directory -f "$flow_home/Makefile" FLOW_HOME="$flow_home" \
      NUM_CORES=4 DONT_USE_CELLS="$dont_use" DESIGN_CONFIG=flow/$level/config.mk \
      WORK_HOME="$out/$side/flow/$level" ROW_VIEWS="$row_views" \
      "$out/$side/flow/$level/results/asap7/$level/base/1_2_yosys.v") >"$out/$side/$level.log" 2>&1 || {
      echo "synth_trial: FAIL synthesis of $level, $side RTL, see $out/$side/$level.log"
      exit 1
    }
  done
done

# Compare the unit netlists
status=0
for level in sps_row sps_top; do
  committed=$out/committed/flow/$level/results/asap7/$level/base/units
  patched=$out/patched/flow/$level/results/asap7/$level/base/units
  modules=$( (cd "$committed" && ls -- *.v; cd "$patched" && ls -- *.v) | sed 's/\.v$//' | sort -u)
  if [[ -z $modules ]]; then
    echo "synth_trial: FAIL no unit netlists for $level"
    status=1
    continue
  fi
  for module in $modules; do
    expected=identical
    [[ " ${changed[*]} " == *" $module "* ]] && expected=changed
    if [[ ! -s $committed/$module.v || ! -s $patched/$module.v ]]; then
      result=missing
    elif cmp -s "$committed/$module.v" "$patched/$module.v"; then
      result=identical
    else
      result=changed
    fi
    cells=$(grep -cE '^\s+[A-Za-z0-9]+_ASAP7_75t_[LRS]\s' "$committed/$module.v")
    if [[ $result == "$expected" ]]; then
      printf 'synth_trial: %-8s %-16s %6s cells  %-9s as expected\n' "$level" "$module" "$cells" "$result"
    else
      printf 'synth_trial: %-8s %-16s %6s cells  %-9s FAIL expected %s\n' "$level" "$module" "$cells" "$result" "$expected"
      status=1
    fi
  done
done

if [[ $status -eq 0 ]]; then
  echo "synth_trial: PASS only ${changed[*]} differ"
else
  echo "synth_trial: FAIL"
fi
exit $status
