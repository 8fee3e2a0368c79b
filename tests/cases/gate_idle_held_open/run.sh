#!/usr/bin/env bash
# The idle clock gate check must fail when one gate of slice 0 or the top is
# held open: the retransmit scheduler's wake, the arm queue's test enable and
# the egress arbiter's enable, each in its own copy of the RTL
set -euo pipefail
cd "$(dirname "$0")/../../.."
work=build/gate_idle_held_open
rm -rf "$work"
failed=0

# One copy, one edit: NAME FILE SED-EXPRESSION TEXT-AFTER GATE
held_open() {
  local name=$1 file=$2 edit=$3 after=$4 gate=$5
  local copy=$work/$name
  mkdir -p "$copy"
  cp -r rtl/. "$copy"
  sed -i "$edit" "$copy/$file"
  if ! grep -qF "$after" "$copy/$file"; then
    echo "gate_idle_held_open FAIL: the sed on $file for $name did not match"
    failed=1
    return
  fi
  if RTL_DIR="$copy" OUT_DIR="$copy/out" scripts/gate_idle_check.sh; then
    echo "gate_idle_held_open FAIL: the check passed with $name"
    failed=1
  elif ! grep -q "^GATE FAIL $gate passed" "$copy/out/run.log"; then
    echo "gate_idle_held_open FAIL: the check failed with $name, but not on $gate"
    failed=1
  fi
}

held_open wake_retransmit rtb_slice.sv \
  "s/^  assign wake_retransmit = busy_updater || busy_release;/  assign wake_retransmit = (slice_id == 2'd0) || busy_updater || busy_release;/" \
  "assign wake_retransmit = (slice_id == 2'd0) ||" u_slice0.u_retransmit.u_gate
held_open arm_test_enable rtb_slice.sv \
  "/rtb_arm_queue u_arm (/,/);/s/\.scan_en      (scan_en),/.scan_en      (scan_en || slice_id == 2'd0),/" \
  ".scan_en      (scan_en || slice_id == 2'd0)," u_slice0.u_arm.u_gate
held_open egress_enable rtb_egress_arb.sv \
  "s/(|slice_valid) || (|half_valid) || eg_tvalid;/(|slice_valid) || 1'b1 || eg_tvalid;/" \
  "(|slice_valid) || 1'b1 || eg_tvalid;" u_egress.u_gate

[ "$failed" -eq 0 ] || exit 1
echo "gate_idle_held_open PASS: the check failed with each gate held open"
