#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail

cd "$(dirname "$0")/../.."
out=${OUT:-build/fourstate}
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/sps_top.json'))['files']))")

# Compile the design with the clock gate model
# Icarus cannot parse the concurrent assertions on the status snapshot in the register blocks, so
# they are compiled out here, as for synthesis. The bench runs them (signoff bench, every run).
echo "fourstate: compiling"
iverilog -g2012 -DSYNTHESIS -I rtl -o "$out/sim" -s sps_fourstate_tb $files tests/fourstate/icg_model.v tests/fourstate/sps_fourstate_tb.sv 2>"$out/compile.log" || {
  cat "$out/compile.log"
  exit 1
}

# Run with both resets released together, then with the ring released 1 us later
status=0
for delay in 0 1000; do
  vvp -n "$out/sim" +ring_delay=$delay > "$out/run_$delay.log" 2>&1 || true
  cat "$out/run_$delay.log" | grep "^fourstate" | head -20
  if ! grep -q "^fourstate: PASS" "$out/run_$delay.log"; then
    status=1
  fi
done
exit $status
