#!/usr/bin/env bash
# The four-state check must fail when in3_tready is unknown
set -euo pipefail
cd "$(dirname "$0")/../../.."

copy=build/xprop_unknown_tready/rtl
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl/. "$copy"

# Drive in3_tready with 1'bx in the copy
sed -i 's/^\(\s*assign in3_tready = \)s_in_tready\[3\];/\11'"'"'bx;/' "$copy/rtb_top.sv"
if ! grep -q "assign in3_tready = 1'bx;" "$copy/rtb_top.sv"; then
  echo "xprop_unknown_tready FAIL: the sed on rtb_top.sv did not match"
  exit 1
fi

if RTL_DIR="$copy" scripts/xprop_check.sh; then
  echo "xprop_unknown_tready FAIL: the check passed with in3_tready unknown"
  exit 1
fi
echo "xprop_unknown_tready PASS: the check failed with in3_tready unknown"
