#!/usr/bin/env bash
# =============================================================================
# bench_tracker32.sh
# Workload run of the testbench with 32 tracker entries
# =============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/tb32
mkdir -p "$out"

# The sign-off bench may not override parameters, so a copy of the top sets
# the tracker size on its own instance.
sed 's/^  pcie_rp_txn dut (\.\*);/  pcie_rp_txn #(.TRACKER_ENTRIES(32)) dut (.*);/' \
  tb/pcie_rp_txn_tb.sv > "$out/pcie_rp_txn_tb.sv"
grep -q 'TRACKER_ENTRIES(32)' "$out/pcie_rp_txn_tb.sv"

# The kit's clock-gate cell model is timing-only, so a behavioural one
# stands in for it here.
cat > "$out/icg_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

# design files, package first, macro models once
if [ -f design.json ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/design.f"
else
  { echo rtl/pcie_rp_pkg.sv; ls rtl/*.sv | grep -v pcie_rp_pkg.sv; } > "$out/design.f"
fi
{ echo "$out/icg_model.sv"; echo tb/sram/sram_fault_pkg.sv; echo tb/sram/fakeregfile_64x64.sv; echo tb/sram/fakeregfile_128x64.sv
  cat "$out/design.f"
  echo tb/pcie_tb_pkg.sv; ls tb/tb_*.sv; echo "$out/pcie_rp_txn_tb.sv"; } | awk '!seen[$0]++' > "$out/files.f"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module pcie_rp_txn_tb --Mdir "$out/obj" -o bench -f "$out/files.f" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "tracker 32: build failed"; exit 1; }

"$out/obj/bench" +test=workload +tracker=32 +b_latency=250 +b_spread=0 +period_ns=1.0 > "$out/workload.log" 2>&1 || true
grep -E '^(FIGURE|rx:|tx:|\[)' "$out/workload.log" || true

last=$(grep -v '^- ' "$out/workload.log" | tail -n 1)
if [ "$last" != "BENCH PASS" ]; then
  echo "tracker 32: workload did not pass (last line: $last)"
  exit 1
fi
rate=$(awk '$1 == "FIGURE" && $2 == "rx_throughput_pct" { print $3 }' "$out/workload.log")
if [ -z "$rate" ] || ! awk -v rate="$rate" 'BEGIN { exit !(rate >= 100.0) }'; then
  echo "tracker 32: rx throughput ${rate:-missing} %, 100 % required"
  exit 1
fi
# Credit stalls lower rx_valid and so escape the figure, so the beats per
# cycle of the whole window are held to the same bound.
window=$(awk '/cycles from the first beat to the last/ { printf "%.1f", 100.0 * $2 / $6 }' "$out/workload.log")
if [ -z "$window" ] || ! awk -v rate="$window" 'BEGIN { exit !(rate >= 99.0) }'; then
  echo "tracker 32: rx beats per window cycle ${window:-missing} %, 99 % required"
  exit 1
fi
echo "tracker 32: rx throughput $rate %, $window % of the window"
