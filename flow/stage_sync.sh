#!/usr/bin/env bash
# Flow stage stamps

set -euo pipefail
shopt -s nullglob

if [[ $# -lt 2 || ! $2 =~ ^(check|record)$ ]]; then
  echo "usage: flow/stage_sync.sh LEVEL check|record [WORK_HOME]" >&2
  exit 1
fi
level=$1
action=$2
cd "$(dirname "$0")/.."
work=${3:-build/flow/$level}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
start=${EPOCHREALTIME/./}

fail() {
  echo "stage_sync: $level: $*" >&2
  exit 1
}

# Read the level's settings through make
config=flow/$level/config.mk
[[ -r $config ]] || fail "cannot read $config"
settings=$(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -f "$config" -f - \
  PLATFORM_HOME="$flow_home/platforms" PLATFORM_DIR='$(PLATFORM_HOME)/$(PLATFORM)' print-settings <<'EOF'
print-settings:
	@:$(foreach name,$(sort $(.VARIABLES)),$(if $(filter file,$(origin $(name))),$(info $(name)=$(strip $($(name))))))
EOF
)
declare -A setting
while IFS= read -r line; do
  setting[${line%%=*}]=${line#*=}
done <<<"$settings"
platform=${setting[PLATFORM]:?no PLATFORM in $config}
nickname=${setting[DESIGN_NICKNAME]:-${setting[DESIGN_NAME]:?no DESIGN_NAME in $config}}

# Print a script and the project scripts that it sources
with_sources() {
  [[ -r $1 ]] || fail "cannot read $1"
  echo "$1"
  local sourced
  sourced=$(sed -nE 's#^[[:space:]]*source[[:space:]]+((flow|scripts|constraints)/[^[:space:];]+).*#\1#p' "$1")
  for file in $sourced; do
    with_sources "$file"
  done
}

# Gather the synthesis inputs
stages=(synth floorplan place cts grt route final)
declare -A inputs
inputs[synth]="$config ${setting[VERILOG_FILES]:?no VERILOG_FILES in $config}"
for directory in ${setting[VERILOG_INCLUDE_DIRS]:-}; do
  inputs[synth]+=" $(echo "$directory"/*.svh)"
done
inputs[synth]+=" $(with_sources "${setting[SDC_FILE]:?no SDC_FILE in $config}")"
inputs[synth]+=" ${setting[ADDITIONAL_LEFS]:-} ${setting[ADDITIONAL_LIBS]:-}"
if [[ -n ${setting[SYNTH_SCRIPT]:-} ]]; then
  inputs[synth]+=" ${setting[SYNTH_SCRIPT]}"
  for script in $(grep -o 'synth_[a-z_]*\.tcl' "${setting[SYNTH_SCRIPT]}" | sort -u); do
    script=$(dirname "${setting[SYNTH_SCRIPT]}")/$script
    if [[ -f $script ]]; then inputs[synth]+=" $script"; fi
  done
fi
inputs[synth]+=" ${setting[SLOW_LIB_FILES]:-} ${setting[FAST_LIB_FILES]:-} ${setting[TYP_LIB_FILES]:-}"
inputs[synth]+=" $(find "$flow_home/Makefile" "$flow_home/scripts" "$flow_home/platforms/$platform" -maxdepth 1 -type f)"
tools=$(openroad -version && yosys -V && klayout -v) || fail "a flow tool does not start"

# Count the settings that flow.mk gives on make's command line
tools+=$'\n'"${FLOW_SETTINGS:-}"

# Sort the hooks into stages
# FASTROUTE_TCL is also a prerequisite of global routing, but the floorplan
# sources it first.
for name in "${!setting[@]}"; do
  [[ $name == *_TCL && -n ${setting[$name]} ]] || continue
  case $name in
    SYNTH_*) stage=synth ;;
    *FLOORPLAN* | FOOTPRINT_TCL | *MACRO_PLACE* | *PDN* | TAPCELL_TCL | FASTROUTE_TCL) stage=floorplan ;;
    *PLACE*) stage=place ;;
    *CTS*) stage=cts ;;
    *GLOBAL_ROUTE*) stage=grt ;;
    *DETAIL_ROUTE* | *FILLCELL*) stage=route ;;
    *DENSITY_FILL* | *FINAL_REPORT*) stage=final ;;
    *) fail "no stage for hook $name" ;;
  esac
  inputs[$stage]+=" $(with_sources "${setting[$name]}")"
done

# Hash a file, leaving out the comment lines of scripts and settings
# A reworded comment in a script or an SDC then reruns nothing.
file_digest() {
  [[ -f $1 && -r $1 ]] || fail "cannot read $1"
  case $1 in
    *.tcl | *.sdc | *.mk) sed -e '/^[[:space:]]*#/d' -e '/^[[:space:]]*$/d' -- "$1" ;;
    *) cat -- "$1" ;;
  esac | sha256sum | sed "s|-\$|$1|"
}

# Hash each stage on top of the one before
declare -A digest
previous=$tools
for stage in "${stages[@]}"; do
  files=$(printf '%s\n' ${inputs[$stage]:-} | sort -u)
  inputs[$stage]=$files
  digest[$stage]=$( {
    echo "$previous"
    for file in $files; do
      file_digest "$file"
    done
  } | sha256sum | cut -d' ' -f1)
  previous=${digest[$stage]}
done

# Name the outputs of each stage as the flow's clean targets do
declare -A marker=(
  [synth]=results/1_synth.odb
  [floorplan]=results/2_floorplan.odb
  [place]=results/3_place.odb
  [cts]=results/4_cts.odb
  [grt]=results/5_1_grt.odb
  [route]=results/5_route.odb
  [final]=results/6_final.gds
)
declare -A outputs=(
  [synth]="results/1_* results/mem*.json results/clock_period.txt logs/1_* reports/synth_*"
  [floorplan]="results/2_* logs/2_* reports/2_*"
  [place]="results/3_* logs/3_* reports/3_*"
  [cts]="results/4_* logs/4_* reports/4_*"
  [grt]="results/5_1_* results/route.guide logs/5_1_* reports/5_1_* reports/congestion_* reports/grt_*"
  [route]="results/5_[!1]* results/maze.log logs/5_[!1]* reports/5_[!1]* reports/drt_*"
  [final]="results/6_* logs/6_* reports/6_*"
)
stamps=$work/stamps
output_path() {
  echo "$work/${1%%/*}/$platform/$nickname/base/${1#*/}"
}

# Record the stages that finished
if [[ $action == record ]]; then
  mkdir -p "$stamps"
  for stage in "${stages[@]}"; do
    if [[ -f $(output_path "${marker[$stage]}") ]]; then
      echo "${digest[$stage]}" >"$stamps/$stage.sha256"
      echo "stage_sync: $level $stage recorded"
    else
      rm -f "$stamps/$stage.sha256"
    fi
  done
  exit 0
fi

# Keep the stages up to the first change and clear the rest
kept_outputs=()
kept_inputs=()
reason=
for stage in "${stages[@]}"; do
  found=()
  read -ra patterns <<<"${outputs[$stage]}"
  for pattern in "${patterns[@]}"; do
    for path in $(output_path "$pattern"); do
      [[ -e $path ]] && found+=("$path")
    done
  done
  stored=$(cat "$stamps/$stage.sha256" 2>/dev/null || true)
  if [[ -z $reason ]]; then
    if [[ ! -f $(output_path "${marker[$stage]}") ]]; then
      reason="no results"
    elif [[ -z $stored ]]; then
      reason="no stamp"
    elif [[ $stored != "${digest[$stage]}" ]]; then
      reason="inputs changed"
    fi
  fi
  if [[ -z $reason ]]; then
    kept_outputs+=("${found[@]}")
    kept_inputs+=(${inputs[$stage]})
    echo "stage_sync: $level $stage kept"
    continue
  fi
  rm -f "$stamps/$stage.sha256" "${found[@]}"
  echo "stage_sync: $level $stage rerun, $reason, ${#found[@]} files removed"
  reason="after $stage"
done

# Date the kept outputs after their inputs
# A fresh checkout dates every input now. The outputs take new dates in
# their old order, a microsecond apart from the start of this run, so that
# make finds each one newer than its prerequisites.
[[ ${#kept_outputs[@]} -gt 0 ]] || exit 0
newest_input=$(stat -L -c '%.9Y' -- "${kept_inputs[@]}" | sort -n | tail -1)
oldest_output=$(stat -c '%.9Y' -- "${kept_outputs[@]}" | sort -n | head -1)
if [[ ${newest_input/./} -lt ${oldest_output/./} ]]; then
  echo "stage_sync: $level outputs newer than their inputs"
  exit 0
fi
order=0
last=
stat -c '%.9Y %n' -- "${kept_outputs[@]}" | sort -s -n -k1,1 | while read -r date path; do
  if [[ $date != "$last" ]]; then
    order=$((order + 1))
    last=$date
  fi
  moment=$((start + order))
  touch -d "@$((moment / 1000000)).$(printf %06d $((moment % 1000000)))" -- "$path"
done
echo "stage_sync: $level ${#kept_outputs[@]} outputs dated after their inputs"
