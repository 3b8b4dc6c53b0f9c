#!/usr/bin/env bash
# Elaboration check at each bitmap width
set -euo pipefail

cd "$(dirname "$0")/.."
out=${OUT:-build/elab}
mkdir -p "$out"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
files=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/sps_top.json'))['files'] if '/models/' not in f))")
libs="read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; read_liberty -lib $platform/lib/NLDM/fakeregfile_128x64.lib"
status=0

# Elaborate the top at one width and record macro count and position width
elaborate() {
  local width=$1
  yosys -q -l "$out/w$width.log" -p "$libs; read_slang -D SPS_BITMAP_W=$width -I rtl --top sps_top $files; hierarchy -top sps_top; \
    tee -o $out/w$width.pos dump w:u_row0.upd_pos; flatten; \
    tee -o $out/w$width.macros select -count t:fakeregfile_128x64" >/dev/null 2>&1
}

# Check the legal widths
for width in 16 32 64; do
  echo "check_elaboration: BITMAP_W=$width"
  if ! elaborate "$width"; then
    echo "check_elaboration: FAIL BITMAP_W=$width does not elaborate (see $out/w$width.log)"
    status=1
    continue
  fi
  cnt_w=$(python3 -c "import math; print(math.ceil(math.log2($width + 1)))")
  cell_w=$((width + cnt_w + 1 + 64 * cnt_w))
  expected_macros=$((8 * 2 * ((cell_w + 63) / 64)))
  expected_pos=$(python3 -c "import math; print(int(math.log2($width)))")
  macros=$(grep -o '[0-9]\+ objects' "$out/w$width.macros" | grep -o '[0-9]\+' || echo missing)
  pos_width=$(grep -o 'wire width [0-9]\+ .*u_row0.upd_pos' "$out/w$width.pos" | awk '{print $3}' | head -1)
  echo "check_elaboration: macros $macros (expected $expected_macros), upd_pos width $pos_width (expected $expected_pos)"
  if [ "$macros" != "$expected_macros" ] || [ "$pos_width" != "$expected_pos" ]; then
    echo "check_elaboration: FAIL BITMAP_W=$width"
    status=1
  fi
done

# Check that an illegal width is rejected
for width in ${BAD_WIDTHS:-24 48}; do
  echo "check_elaboration: BITMAP_W=$width must be rejected"
  if elaborate "$width"; then
    echo "check_elaboration: FAIL BITMAP_W=$width elaborated"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "check_elaboration: PASS"
fi
exit $status
