#!/usr/bin/env bash
# Patched copy of the sources
# usage: eco/apply.sh OUT PATCH...
set -euo pipefail

out=$(realpath -m -s "$1")
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copy the committed sources
git ls-files rtl tb model tests designs | tar -cf - -T - | tar -xf - -C "$work"

# Apply the patches
for patch in "$@"; do
  if [[ ! -s $patch ]]; then
    echo "eco: FAIL no patch $patch"
    exit 1
  fi
  echo "eco: applying $patch"
  patch -p1 -s -d "$work" --no-backup-if-mismatch -r - <"$patch"
done

# Point the copied design files at the copy
# Sign-off reads paths from the project's root, so the RTL, bench, vectors
# and model that a design file names are taken from the copy.
python3 - "$work" "$out" <<'PYTHON'
import json, pathlib, sys
work, out = pathlib.Path(sys.argv[1]), sys.argv[2]
def rebase(path):
    return f"{out}/{path}" if (work / path).exists() else path
for design in sorted((work / "designs").glob("*.json")):
    data = json.loads(design.read_text())
    for part in (data, data.get("bench", {})):
        for key in ("files", "inc", "data"):
            if key in part:
                part[key] = [rebase(path) for path in part[key]]
    if data.get("model"):
        data["model"] = rebase(data["model"])
    design.write_text(json.dumps(data, indent=2) + "\n")
PYTHON

# Replace the copy when it differs
if [[ -d $out ]] && diff -r "$work" "$out" >/dev/null; then
  echo "eco: $out is up to date"
  exit 0
fi
rm -rf "$out"
mkdir -p "$(dirname "$out")"
cp -r "$work" "$out"
echo "eco: wrote $out"
