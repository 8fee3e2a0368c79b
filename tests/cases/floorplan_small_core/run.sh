#!/usr/bin/env bash
# The floorplan check must fail on a slice whose core is smaller than the frozen outline
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/floorplan_small_core
mkdir -p "$out"
env INPUT=build/rtb_slice/2_floorplan.odb OUTPUT=$out/small.odb openroad -exit -no_splash \
  tests/cases/floorplan_small_core/shrink.tcl > "$out/shrink.log" 2>&1
if env LEVEL=rtb_slice INPUT=$out/small.odb SYNTH_REPORT=build/rtb_slice/synth_cells.txt \
    openroad -exit -no_splash scripts/check_floorplan.tcl > "$out/check.log" 2>&1; then
  echo "floorplan_small_core FAIL: the check passed on a smaller core"
  exit 1
fi
grep -m1 "^FAIL  starting utilization" "$out/check.log" || { echo "floorplan_small_core FAIL: no utilization failure"; exit 1; }
echo "floorplan_small_core PASS: the check failed on a smaller core"
