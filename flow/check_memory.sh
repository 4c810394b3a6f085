#!/usr/bin/env bash
# =============================================================================
# check_memory.sh
# Memory and swap of the machine against the router's need
# =============================================================================

set -euo pipefail

need_gb=${ROUTE_MEMORY_GB:?ROUTE_MEMORY_GB must be set}
meminfo=${MEMINFO:-/proc/meminfo}

[[ -r $meminfo ]] || { echo "check_memory: FAIL cannot read $meminfo" >&2; exit 1; }

read_kib() {
  local value
  value=$(awk -v key="$1:" '$1 == key && $3 == "kB" { print $2 }' "$meminfo")
  [[ $value =~ ^[0-9]+$ ]] || { echo "check_memory: FAIL no $1 line in kB in $meminfo" >&2; exit 1; }
  echo "$value"
}

memory_kib=$(read_kib MemTotal)
swap_kib=$(read_kib SwapTotal)
total_gb=$(( (memory_kib + swap_kib) / 1048576 ))

if (( total_gb < need_gb )); then
  echo "check_memory: FAIL detailed routing needs ${need_gb} GB of memory and swap together," \
       "and this machine has $(( memory_kib / 1048576 )) GB of memory and $(( swap_kib / 1048576 )) GB of swap." \
       "Add swap (for example a swap file of $(( need_gb - total_gb + 1 )) GB or more) and start again." >&2
  exit 1
fi
echo "check_memory: $(( memory_kib / 1048576 )) GB of memory and $(( swap_kib / 1048576 )) GB of swap," \
     "${need_gb} GB needed for detailed routing"
