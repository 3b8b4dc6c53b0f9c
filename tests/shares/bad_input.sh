#!/usr/bin/env bash
# Cell share check on bad inputs

set -uo pipefail
cd "$(dirname "$0")/../.."
odb=${1:?usage: tests/shares/bad_input.sh ROW_FINAL_ODB}
out=${OUT:-build/shares/bad_inputs}
mkdir -p "$out"
failures=0

# Expect the check to exit 1 with a line that matches
expect_fail() {
  local title=$1 pattern=$2
  shift 2
  echo "bad_input: $title"
  if env "$@" openroad -exit -no_splash scripts/cell_shares.tcl >"$out/$title.log" 2>&1; then
    echo "bad_input: $title: FAIL the check passed"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$out/$title.log"; then
    echo "bad_input: $title: FAIL no line matches '$pattern'"
    failures=$((failures + 1))
  else
    echo "bad_input: $title: rejected as expected: $(grep -m1 -- "$pattern" "$out/$title.log")"
  fi
}

# Rename buffers under a prefix until they pass a share of the cell area
rename_buffers() {
  local prefix=$1 fraction=$2 name=$3
  cat >"$out/$name.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
set area 0.0
foreach inst [\$block getInsts] {
  set master [\$inst getMaster]
  if {[\$master getType] eq "CORE" && ![regexp {^(FILL|DECAP|TAPCELL)} [\$master getName]]} {
    set area [expr {\$area + [\$master getWidth] * [\$master getHeight] / double(\$dbu * \$dbu)}]
  }
}
set renamed 0.0
set index 0
foreach inst [\$block getInsts] {
  if {\$renamed > $fraction * \$area} break
  set master [\$inst getMaster]
  if {![string match BUF* [\$master getName]] || [regexp {^(hold|spare)} [\$inst getName]]} continue
  \$inst rename ${prefix}_renamed_[incr index]
  set renamed [expr {\$renamed + [\$master getWidth] * [\$master getHeight] / double(\$dbu * \$dbu)}]
}
puts "renamed \$index buffers"
write_db $out/$name.odb
TCL
  openroad -exit -no_splash "$out/$name.tcl" >"$out/$name.log" 2>&1 || { echo "bad_input: FAIL could not write $name.odb"; exit 1; }
}
rename_buffers hold 0.1 hold_heavy
rename_buffers spare 0.04 spare_heavy

expect_fail hold_heavy "FAIL hold-buffer share" SHARES_ODB="$out/hold_heavy.odb" SHARES_LEVEL=sps_row
expect_fail spare_heavy "FAIL spare share" SHARES_ODB="$out/spare_heavy.odb" SHARES_LEVEL=sps_row
expect_fail wrong_level "FAIL the database holds" SHARES_ODB="$odb" SHARES_LEVEL=sps_top
expect_fail missing_file "FAIL cannot read" SHARES_ODB="$out/none.odb" SHARES_LEVEL=sps_row
expect_fail no_level "FAIL SHARES_LEVEL not set" SHARES_ODB="$odb" SHARES_LEVEL=

if ((failures)); then
  echo "bad_input: FAIL $failures bad inputs passed"
  exit 1
fi
echo "bad_input: PASS every bad input was rejected"
