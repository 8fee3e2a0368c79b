#!/bin/bash
# Idle against full-load standard-cell power of the final netlists, with
# register activity from the top-level bench on the RTL
# Usage: scripts/idle_power.sh [TOP_NETLIST] [SLICE_NETLIST] [TOP_SPEF] [SLICE_SPEF] [WORK_FOLDER]
set -u

export TOP_NETLIST=${1:-build/rtb_top/6_final.v}
export SLICE_NETLIST=${2:-build/rtb_slice/6_final.v}
export TOP_SPEF=${3:-build/rtb_top/6_final.spef}
export SLICE_SPEF=${4:-build/rtb_slice/6_final.spef}
work=${5:-build/checks/idle_power}

fail() {
  echo "FAIL $*"
  exit 1
}

for tool in verilator sta python3; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$TOP_NETLIST" "$SLICE_NETLIST" "$TOP_SPEF" "$SLICE_SPEF" design.json; do
  [ -f "$file" ] || fail "input $file is missing"
done
mkdir -p "$work" || fail "cannot create $work"

# Bench build. A wrapper stops the run at a given time and writes a SAIF
# of the whole design from time zero, since the SAIF writer counts from
# zero whenever the dump starts.
cat > "$work/rtb_power_dump.sv" <<'EOF'
`timescale 1ps/1ps
module rtb_power_dump;
  rtb_tb tb ();
  longint end_ps;
  string file;
  initial begin
    if (!$value$plusargs("end_ps=%d", end_ps)) end_ps = 64'd1_000_000_000;
    if (!$value$plusargs("saif=%s", file)) file = "activity.saif";
    $dumpfile(file);
    $dumpvars(0, tb.dut);
    #(end_ps);
    $dumpflush;
    $finish;
  end
endmodule
EOF
sources=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
  || fail "cannot read the file lists in design.json"
binary=$work/obj/rtb_power
rebuild=0
[ -x "$binary" ] || rebuild=1
for file in $sources rtl/macros/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv; do
  [ "$rebuild" -eq 1 ] || [ "$file" -nt "$binary" ] && rebuild=1
done
if [ "$rebuild" -eq 1 ]; then
  echo "     building the bench with SAIF output (about ten minutes on two cores)"
  # shellcheck disable=SC2086
  verilator --binary --timing --trace-saif --trace-max-array 4096 --trace-max-width 4096 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --timescale 1ns/1ps --x-initial unique --x-assign unique -j 2 \
    --Mdir "$work/obj" --top-module rtb_power_dump -o rtb_power \
    -I. -Imodel -Itb -Irtl rtl/macros/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv $sources "$work/rtb_power_dump.sv" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the bench did not build"; }
fi

# A whole run gives the windows. The bench is deterministic for one seed,
# so each stopped run repeats the whole run up to its stop.
run() {
  "$binary" +verilator+seed+1 +test=workload +period_ns=1.111 "$@"
}
run +end_ps=100000000000 +saif="$work/whole.saif" > "$work/whole.log" 2>&1
grep -q "^BENCH PASS" "$work/whole.log" || { tail -5 "$work/whole.log"; fail "the workload run did not pass"; }
windows=""
for figure in full_start_ns full_end_ns idle_start_ns idle_end_ns; do
  value=$(awk -v name="$figure" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/whole.log")
  [ -n "$value" ] || fail "the bench printed no $figure"
  windows="$windows $value"
done
echo "     windows (ns): full$(echo "$windows" | awk '{ printf " %s to %s, idle %s to %s", $1, $2, $3, $4 }')"

saifs=""
for value in $windows; do
  end_ps=$(awk -v ns="$value" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')
  run +end_ps="$end_ps" +saif="$work/end_$end_ps.saif" > "$work/end_$end_ps.log" 2>&1
  grep -q "(DURATION $end_ps)" "$work/end_$end_ps.saif" 2> /dev/null || fail "run to $end_ps ps wrote no SAIF"
  saifs="$saifs $work/end_$end_ps.saif"
done

# shellcheck disable=SC2086
python3 scripts/idle_power_activity.py rtb_power_dump/tb/dut "$work/activity.txt" $saifs || exit 1

# Power, both windows in one session
ACTIVITY=$work/activity.txt sta -no_splash -exit scripts/idle_power.tcl > "$work/power.log" 2>&1
grep -E "^(PASS|FAIL|     )" "$work/power.log"
problems=$(grep -E "^Error|Creating black box|Warning.*(not found|mismatch|unsupported)" "$work/power.log" \
  | grep -v "timing group" | head -5)
[ -z "$problems" ] || { echo "$problems"; fail "errors or unmatched names in $work/power.log"; }
grep -q "^idle_power: [0-9]* failures$" "$work/power.log" || { tail -3 "$work/power.log"; fail "sta stopped before its summary"; }
grep -q "^idle_power: 0 failures$" "$work/power.log"
