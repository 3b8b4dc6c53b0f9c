#!/usr/bin/env bash
# Decide an equivalence miter with BDDs
# usage: scripts/equiv_bdd.sh EQUIV_DIR
# EQUIV_DIR is the equiv folder of a sign-off run. Its abc.aig holds one
# miter output a compared point; every output must be constant zero.
set -uo pipefail

dir=${1:?usage: scripts/equiv_bdd.sh EQUIV_DIR}
miter=$dir/abc.aig
if [[ ! -s $miter ]]; then
  echo "equiv_bdd: FAIL no miter $miter"
  exit 1
fi
if ! command -v yosys-abc >/dev/null; then
  echo "equiv_bdd: FAIL no yosys-abc"
  exit 1
fi

# Collapse every output to a BDD, then ask whether any can be one
echo "equiv_bdd: collapsing $miter"
log=$(timeout 1800 yosys-abc -c "&r $miter; &ps; &put; strash; logic; collapse; strash; orpos; sat" 2>&1)
code=$?
echo "$log" | grep -E "i/o =|SATISFIABLE|UNDECIDED|rror" | sed 's/\x1b\[[0-9;]*m//g; s/^/equiv_bdd:   /'
if [[ $code -ne 0 ]]; then
  echo "equiv_bdd: FAIL yosys-abc exited with $code"
  exit 1
fi
if ! echo "$log" | grep -q "^UNSATISFIABLE"; then
  echo "equiv_bdd: FAIL some miter output can be one: the designs differ"
  exit 1
fi
if [[ -s $dir/points.txt ]]; then
  echo "equiv_bdd: points that the sign-off run left open, now decided: $(grep -c . "$dir/points.txt")"
fi
echo "equiv_bdd: PASS every miter output is constant zero"
