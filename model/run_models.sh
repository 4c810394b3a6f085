#!/usr/bin/env bash
# =============================================================================
# run_models.sh
# Model-check the ordering models with rumur
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/murphi}
threads=3
limit=300

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$root"/model/murphi/messages.m "$root"/model/murphi/order_point.m)
fi

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$build"
failed=0

# stall run, one credit more than each fence FIFO depth
if [ $# -eq 0 ]; then
  stall=$build/order_point_stall.m
  sed 's/^\(  EXTRA_CREDITS *: *\)0;/\11;/' "$root/model/murphi/order_point.m" > "$stall"
  if ! grep -q '^  EXTRA_CREDITS *: *1;' "$stall"; then
    echo "order_point_stall: FAIL, EXTRA_CREDITS not found"
    exit 1
  fi
  models+=("$stall")
fi

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log=$build/$name.log

  if [ ! -f "$model" ]; then
    echo "$name: FAIL, model file missing"
    failed=1
    continue
  fi

  rumur --threads "$threads" --deadlock-detection stuttering \
    --output "$build/$name.c" "$model"
  cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"

  start=$(date +%s)
  status=0
  timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  states=$(grep -Eo '[0-9]+ states,' "$log" | tail -n 1 | cut -d ' ' -f 1 || true)
  verdict=PASS
  if [ "$status" -eq 124 ]; then
    verdict="FAIL, timeout after ${limit} s"
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    reason=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)
    verdict="FAIL, ${reason:-exit status $status}"
  fi

  echo "$name: states ${states:-unknown}, ${seconds} s, $verdict"
  if [ "$verdict" != PASS ]; then
    failed=1
  fi
done

exit "$failed"
