#!/usr/bin/env bash
# =============================================================================
# xprop_sim.sh
# Four-state simulation of control outputs after reset
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/own/xprop}
limit=${XPROP_TIMEOUT:-60}

fail() {
  echo "xprop_sim: FAIL: $*" >&2
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# Sources from design.json
design=${XPROP_DESIGN:-design.json}
mapfile -t rtl < <(cd "$root" && python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$design") || fail "$design not readable"
[ "${#rtl[@]}" -gt 0 ] || fail "$design lists no RTL"

sources=(
  tb/sram/sram_fault_pkg.sv
  tb/sram/fakeregfile_128x64.sv
  tb/sram/fakeregfile_64x64.sv
  tests/xprop/icg_model.sv
  "${rtl[@]}"
  tests/xprop/xprop_tb.sv
)
for file in "${sources[@]}"; do
  [ -f "$root/$file" ] || fail "missing $file"
done

# Compile and run
mkdir -p "$work"
cd "$root"
iverilog -g2012 -gno-assertions -s xprop_tb -o "$work/xprop.vvp" "${sources[@]}" \
  >"$work/compile.log" 2>&1 || { cat "$work/compile.log" >&2; fail "compile failed"; }

status=0
timeout "$limit" vvp -n "$work/xprop.vvp" >"$work/sim.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "simulation over ${limit} s"
[ "$status" -eq 0 ] || { tail -20 "$work/sim.log" >&2; fail "vvp exit $status"; }

# Verdict
grep '^XPROP ' "$work/sim.log" || true
if grep -q '^XPROP PASS ' "$work/sim.log" && ! grep -q '^XPROP FAIL' "$work/sim.log"; then
  exit 0
fi
grep -q '^XPROP FAIL' "$work/sim.log" || { tail -20 "$work/sim.log" >&2; fail "no verdict in sim.log"; }
exit 1
