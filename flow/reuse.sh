#!/usr/bin/env bash
# =============================================================================
# reuse.sh
# Flow stage reuse by content of the inputs
# =============================================================================
#
# Usage: reuse.sh prepare|stamp STAGE
#
# The flow's own rules compare dates, and a fresh checkout is newer than any
# kept build. Each stage is therefore keyed by a hash of its input files, the
# tools and the previous stage's key. On prepare, the stages whose keys match
# are touched in their original order, so the flow takes them as built, and
# the first stage that differs is removed with every stage after it.

set -euo pipefail

project_dir=$(cd "$(dirname "$0")/.." && pwd)
work_dir=${FLOW_WORK_DIR:?FLOW_WORK_DIR must name the flow work folder}
variant_path=asap7/pcie_rp_txn/${FLOW_VARIANT:-base}
stamp_dir=$work_dir/stamps/${FLOW_VARIANT:-base}

action=${1:?action prepare or stamp}
target=${2:?stage name}

# -----------------------------------------------------------------------------
# Stages and their inputs
# -----------------------------------------------------------------------------
stages=(synth floorplan place cts grt route finish)
declare -A outputs=(
  [synth]=1_synth.odb [floorplan]=2_floorplan.odb [place]=3_place.odb [cts]=4_cts.odb
  [grt]=5_1_grt.odb   [route]=5_route.odb         [finish]=6_final.odb
)
declare -A prefixes=(
  [synth]="1_"  [floorplan]="2_"  [place]="3_"  [cts]="4_"
  [grt]="5_1_"  [route]="5_2_ 5_3_ 5_route"  [finish]="6_"
)

stage_inputs() {
  cd "$project_dir"
  case $1 in
    synth)     ls rtl/*.sv constraints/*.sdc constraints/*.tcl; echo flow/config.mk flow/reuse.sh ;;
    floorplan) echo flow/pins.tcl flow/macros.tcl flow/post_floorplan.tcl flow/scan/swap.tcl \
                    flow/check_timing_setup.tcl flow/pdn.tcl flow/check_pdn.tcl flow/setrc.tcl \
                    flow/fastroute.tcl ;;
    place)     echo flow/post_global_place.tcl flow/scan/stitch.tcl flow/check_placed.tcl ;;
    cts)       echo flow/pre_cts.tcl flow/post_cts.tcl ;;
    grt)       ;;
    route)     ;;
    finish)    echo flow/eco.tcl ;;
  esac
}

tool_versions() {
  yosys -V
  openroad -version 2>/dev/null | head -1
  echo "threads ${NUM_CORES:?NUM_CORES must be set}"
  echo "dont_use ${FLOW_DONT_USE:-}"
}

stage_key() {
  local stage=$1 previous=$2
  {
    echo "$previous"
    [[ $stage == synth ]] && tool_versions
    [[ $stage == route ]] && echo "end_iteration ${ROUTE_END_ITERATION:?ROUTE_END_ITERATION must be set}"
    for file in $(stage_inputs "$stage"); do
      [[ -f $project_dir/$file ]] || { echo "reuse: FAIL input $file is missing" >&2; exit 1; }
      echo "$file $(sha256sum < "$project_dir/$file" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
}

stage_number() {
  local index
  for index in "${!stages[@]}"; do
    [[ ${stages[$index]} == "$1" ]] && { echo $((index + 1)); return; }
  done
  echo "reuse: FAIL unknown stage $1" >&2
  exit 1
}

last=$(stage_number "$target")

# -----------------------------------------------------------------------------
# Keys up to the target
# -----------------------------------------------------------------------------
declare -a keys
previous=""
for ((number = 1; number <= last; number++)); do
  keys[$number]=$(stage_key "${stages[number - 1]}" "$previous")
  previous=${keys[$number]}
done

mkdir -p "$stamp_dir/pending"

if [[ $action == stamp ]]; then
  for ((number = 1; number <= last; number++)); do
    stage=${stages[number - 1]}
    [[ -f $stamp_dir/pending/$stage ]] || { echo "reuse: FAIL no prepared key for $stage" >&2; exit 1; }
    mv "$stamp_dir/pending/$stage" "$stamp_dir/$stage"
  done
  exit 0
fi

[[ $action == prepare ]] || { echo "reuse: FAIL unknown action $action" >&2; exit 1; }

# -----------------------------------------------------------------------------
# First stage that differs
# -----------------------------------------------------------------------------
first_changed=$((last + 1))
for ((number = 1; number <= last; number++)); do
  stage=${stages[number - 1]}
  echo "${keys[$number]}" > "$stamp_dir/pending/$stage"
  if (( number < first_changed )); then
    stored=$(cat "$stamp_dir/$stage" 2>/dev/null || true)
    if [[ $stored != "${keys[$number]}" || ! -f $work_dir/results/$variant_path/${outputs[$stage]} ]]; then
      first_changed=$number
    fi
  fi
done

# -----------------------------------------------------------------------------
# Remove the changed stages, touch the kept ones in order
# -----------------------------------------------------------------------------
if (( first_changed == 1 )); then
  echo "reuse: building from synth"
  rm -rf "$work_dir"/{results,logs,reports,objects}/$variant_path
  rm -f "${stages[@]/#/$stamp_dir/}"
  exit 0
fi

# Later stages than the target are kept when every key matches.
if (( first_changed > last )); then
  first_changed=99
else
  for ((number = first_changed; number <= ${#stages[@]}; number++)); do
    rm -f "$stamp_dir/${stages[number - 1]}"
  done
fi

kept=$(( first_changed > last ? last : first_changed - 1 ))
echo "reuse: keeping stages 1 to $kept (${stages[kept - 1]})"

now=$(date +%s)
index=0
removed=()
for ((number = first_changed; number <= ${#stages[@]}; number++)); do
  removed+=(${prefixes[${stages[number - 1]}]})
done

while read -r path; do
  name=$(basename "$path")
  for prefix in "${removed[@]}"; do
    [[ $name == "$prefix"* ]] && { rm -f "$path"; continue 2; }
  done
  index=$((index + 1))
  touch -h -d "@$now.$(printf '%06d' "$index")" "$path"
done < <(find "$work_dir"/{results,logs,reports,objects}/$variant_path -type f -printf '%T@ %p\n' 2>/dev/null \
           | sort -n | cut -d' ' -f2-)
