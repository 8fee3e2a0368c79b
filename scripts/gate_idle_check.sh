#!/usr/bin/env bash
# Icarus run of the whole block: every coarse clock gate opens under traffic
# and stays closed in idle. RTL_DIR may point at another copy of the RTL.
set -euo pipefail
cd "$(dirname "$0")/.."
rtl=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/gate_idle}
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "GATE FAIL: iverilog is not installed"; exit 1; }
sources=("$rtl/rtb_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = rtb_pkg.sv ] || sources+=("$file")
done
iverilog -g2012 -o "$out/gate_idle.vvp" -s rtb_gate_idle_tb "${sources[@]}" rtl/macros/*.sv tb/cells/*.sv \
  tests/gate_idle/rtb_gate_idle_tb.sv > "$out/build.log" 2>&1 \
  || { echo "GATE FAIL: the build failed (see $out/build.log)"; exit 1; }
vvp -n "$out/gate_idle.vvp" > "$out/run.log" 2>&1 || true
grep -E "^GATE (FAIL|PASS)" "$out/run.log" | head -12 || true
grep -q "^GATE PASS" "$out/run.log" && ! grep -q "^GATE FAIL" "$out/run.log"
