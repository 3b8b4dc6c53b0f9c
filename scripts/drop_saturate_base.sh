#!/usr/bin/env bash
# Saturation test on wrapping drop counters
set -uo pipefail

cd "$(dirname "$0")/.."
out=$(realpath -m "${OUT:-build/drop_saturate_base}")
run=$(realpath -m "${RUN:-build/signoff/drop_saturate_base}")
wrapping=$(realpath -m "${WRAPPING_PATCH:-tests/cases/wrapping_counters.patch}")
signoff=${SIGNOFF:-signoff}
cores=${SIGNOFF_CORES:-4}
tree=$out/tree

if ! command -v "$signoff" >/dev/null; then
  echo "drop_saturate_base: FAIL no $signoff"
  exit 1
fi
if [[ ! -s $wrapping ]]; then
  echo "drop_saturate_base: FAIL no patch $wrapping"
  exit 1
fi

# Copy the project's files as they stand in the checkout
rm -rf "$out"
mkdir -p "$tree"
if ! git ls-files -z --cached --others --exclude-standard | tar --null -cf - -T - | tar -xf - -C "$tree"; then
  echo "drop_saturate_base: FAIL the copy in $tree is incomplete"
  exit 1
fi
echo "drop_saturate_base: project copied to $tree"

# Put back the wrapping counters
if ! patch -p1 -s -d "$tree" --no-backup-if-mismatch -r - <"$wrapping"; then
  echo "drop_saturate_base: FAIL ${wrapping#"$PWD/"} does not apply"
  exit 1
fi
echo "drop_saturate_base: applied ${wrapping#"$PWD/"}"

# Run the bench on the copy, from its root
echo "drop_saturate_base: signoff --only design,bench on the copy, logs in $run"
(cd "$tree" && "$signoff" run signoff/sps_row.toml --only design,bench -j "$cores" --out "$run") 2>&1 | tee "$out/signoff.log"
status=${PIPESTATUS[0]}
if ((status == 0)); then
  echo "drop_saturate_base: FAIL the bench passed on the wrapping counters"
  exit 1
fi

# Accept the failure only when drop_saturate alone failed the bench
python3 - "$run/report.json" <<'PYTHON'
import json, sys
try:
    checks = json.load(open(sys.argv[1]))["checks"]
except (OSError, ValueError, KeyError) as error:
    print("drop_saturate_base: FAIL no report: %s" % error)
    sys.exit(1)
runs = {item["name"]: item["status"] for item in checks.get("bench", {}).get("items", [])
        if item["name"].startswith("run/")}
others = sorted(name for name, status in runs.items() if name != "run/test=drop_saturate" and status != "pass")
problems = []
if checks.get("design", {}).get("status") != "pass":
    problems.append("design did not pass")
if runs.get("run/test=drop_saturate") != "fail":
    problems.append("drop_saturate did not fail (%s)" % runs.get("run/test=drop_saturate", "no run"))
if others:
    problems.append("other runs failed too: %s" % ", ".join(others))
if problems:
    print("drop_saturate_base: FAIL %s" % "; ".join(problems))
    sys.exit(1)
print("drop_saturate_base: %d other runs passed, drop_saturate failed" % (len(runs) - 1))
PYTHON
[[ $? == 0 ]] || exit 1

log="$run/bench/run.test=drop_saturate.log"
if ! grep -q "BENCH FAIL" "$log"; then
  echo "drop_saturate_base: FAIL no BENCH FAIL line in $log"
  exit 1
fi
echo "drop_saturate_base: first failures in $log:"
grep -m3 "^ERROR\|BENCH FAIL" "$log"
echo "drop_saturate_base: PASS drop_saturate fails on the wrapping counters"
