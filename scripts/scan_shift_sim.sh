#!/bin/bash
# Scan shift check of a final netlist, with one PASS or FAIL line for each chain
# Usage: scripts/scan_shift_sim.sh [NETLIST] [CHAIN_LIST] [WORK_FOLDER]
#        scripts/scan_shift_sim.sh top [TOP_NETLIST] [TOP_CHAIN_LIST] [SLICE_NETLIST] [SLICE_CHAIN_LIST] [WORK_FOLDER]
set -u

fail() {
  echo "FAIL: $*"
  exit 1
}

if [ "${1:-}" = top ]; then
  level=top
  netlist=${2:-build/rtb_top/6_final.v}
  chains=${3:-build/rtb_top/scan_chains.txt}
  slice_netlist=${4:-build/rtb_slice/6_final.v}
  slice_chains=${5:-build/rtb_slice/scan_chains.txt}
  work=${6:-build/rtb_top/scan_sim}
  expected=18
else
  level=slice
  netlist=${1:-build/rtb_slice/6_final.v}
  chains=${2:-build/rtb_slice/scan_chains.txt}
  slice_netlist=$netlist
  slice_chains=$chains
  work=${3:-build/rtb_slice/scan_sim}
  expected=4
fi

# Tools and inputs
for tool in iverilog vvp awk sed; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$netlist" "$chains" "$slice_netlist" "$slice_chains" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot create $work"

# Our clock gate model stands in for the kit's. Flop outputs get 10 ps, so
# that the zero-delay clock tree cannot race the shift.
awk '/^module ICGx1_ASAP7_75t_R/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
  "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  | sed 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' > "$work/seq_cells.v"

# SLVT cells (the clock tree, and the cells that the timing ECO swapped)
# behave as their RVT twins. The clock gates keep our model.
awk '/^module ICG/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' "$work/seq_cells.v" \
  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > "$work/seq_slvt.v"
for family in AO INVBUF OA SIMPLE; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$models/asap7sc7p5t_${family}_RVT_TT_201020.v" > "$work/${family}_slvt.v"
done
for gate in ICGx2 ICGx4; do
  sed "s/ICGx1_ASAP7_75t_R/${gate}_ASAP7_75t_SL/" tb/cells/ICGx1_ASAP7_75t_R.sv > "$work/${gate}_slvt.sv"
done

# Chain lengths from the chain lists (chain, position, instance). At the
# top, slice k's chain c is top chain 4k + c, and the top's own two chains
# are 16 and 17, whether its list numbers them 0 and 1 or 16 and 17.
chain_counts() {
  awk '/^#/ || NF == 0 { next }
       NF != 3 || $1 !~ /^[0-9]+$/ { print "bad line " NR; next }
       { count[$1]++ }
       END { for (chain in count) print chain, count[chain] }' "$1" | sort -n
}
slice_counts=$(chain_counts "$slice_chains")
echo "$slice_counts" | grep -q "^bad line" && fail "$slice_chains: $(echo "$slice_counts" | grep -m1 "^bad line")"
[ "$(echo "$slice_counts" | awk 'NF == 2' | wc -l)" -eq 4 ] || fail "$slice_chains does not list four chains"
if [ $level = slice ]; then
  lengths=$(echo "$slice_counts" | awk '{ printf "+length%d=%d ", $1, $2 }')
  defines=""
  top_files=""
else
  top_counts=$(chain_counts "$chains")
  echo "$top_counts" | grep -q "^bad line" && fail "$chains: $(echo "$top_counts" | grep -m1 "^bad line")"
  [ "$(echo "$top_counts" | awk 'NF == 2' | wc -l)" -eq 2 ] || fail "$chains does not list two chains"
  lengths=$(echo "$slice_counts" | awk '{ for (slice = 0; slice < 4; slice++) printf "+length%d=%d ", 4 * slice + $1, $2 }')
  lengths="$lengths $(echo "$top_counts" | awk '{ printf "+length%d=%d ", ($1 < 16 ? $1 + 16 : $1), $2 }')"
  defines="-DSCAN_TOP"
  top_files=$netlist
fi
[ "$(echo "$lengths" | wc -w)" -eq $expected ] || fail "chain numbers not understood: $lengths"

# shellcheck disable=SC2086
if ! iverilog -g2012 $defines -s scan_shift_tb -o "$work/scan_shift.vvp" \
  tb/scan/scan_shift_tb.sv \
  "$work/seq_cells.v" \
  "$models/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$models/asap7sc7p5t_OA_RVT_TT_201020.v" \
  "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  tb/cells/ICGx1_ASAP7_75t_R.sv \
  "$work/seq_slvt.v" "$work/AO_slvt.v" "$work/INVBUF_slvt.v" "$work/OA_slvt.v" "$work/SIMPLE_slvt.v" \
  "$work/ICGx2_slvt.sv" "$work/ICGx4_slvt.sv" \
  rtl/macros/*.sv \
  "$slice_netlist" $top_files > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | tail -20
  fail "iverilog could not compile $netlist"
fi

# Simulation
# shellcheck disable=SC2086
vvp -n "$work/scan_shift.vvp" $lengths > "$work/sim.log" 2>&1
grep -E "^(PASS|FAIL)" "$work/sim.log"
passed=$(grep -c "^PASS chain" "$work/sim.log")
failed=$(grep -c "^FAIL" "$work/sim.log")
echo "$passed passed, $failed failed"
[ "$passed" -eq $expected ] && [ "$failed" -eq 0 ]
