#!/usr/bin/env bash
# One hand-off openroad session
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 NAME LOG SCRIPT [VARIABLE=VALUE ...]" >&2
  exit 2
fi
name=$1
log=$2
script=$3
shift 3
cd "$(dirname "$0")/../.."
command -v openroad >/dev/null || { echo "handoff: $name: FAIL no openroad"; exit 1; }
mkdir -p "$(dirname "$log")"

# Run the session and show its progress lines
# A session passes only when it prints its done line, so that a script
# stopped by an error that openroad does not turn into an exit code fails.
echo "handoff: $name: openroad session, log $log"
start=$(date +%s)
set +e
env HANDOFF_SESSION="$name" "$@" openroad -no_splash -threads 1 -exit "$script" >"$log" 2>&1
code=$?
set -e
grep "^handoff: " "$log" || true
if [ $code -ne 0 ] || ! grep -q "^handoff: $name: done" "$log"; then
  grep -E "^(\[ERROR|Error)" "$log" | head -5 || true
  echo "handoff: $name: FAIL after $(( $(date +%s) - start )) s (exit $code), see $log"
  exit 1
fi
echo "handoff: $name: $(( $(date +%s) - start )) s"
