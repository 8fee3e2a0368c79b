#!/usr/bin/env bash
# Open and close credit latency of an idle pair in Icarus, for the interface
# specification's Credit lanes figures (7 and 16 cycles)
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/close_latency
mkdir -p "$out"
sources=(rtl/rtb_pkg.sv)
for file in rtl/*.sv; do
  [ "$(basename "$file")" = rtb_pkg.sv ] || sources+=("$file")
done
iverilog -g2012 -o "$out/sim.vvp" -s lat_tb "${sources[@]}" rtl/macros/*.sv tb/cells/*.sv \
  tests/cases/close_latency/close_latency_tb.sv > "$out/build.log" 2>&1
vvp -n "$out/sim.vvp" | tee "$out/run.log" | grep credit
grep -q "^open credit 7 cycles" "$out/run.log" && grep -q "^close credit 16 cycles" "$out/run.log"
