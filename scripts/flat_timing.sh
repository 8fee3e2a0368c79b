#!/bin/bash
# Flat sta runs of the whole block, one session a corner
# Usage: scripts/flat_timing.sh timing|clock [TOP_NETLIST] [SLICE_NETLIST] [TOP_SPEF] [SLICE_SPEF] [WORK_FOLDER]
# FLAT_RUNS picks some of the runs, for example FLAT_RUNS=slice:slow
set -u

check=${1:-timing}
export TOP_NETLIST=${2:-build/rtb_top/6_final.v}
export SLICE_NETLIST=${3:-build/rtb_slice/6_final.v}
export TOP_SPEF=${4:-build/rtb_top/6_final.spef}
export SLICE_SPEF=${5:-build/rtb_slice/6_final.spef}
work=${6:-build/checks/flat_$check}

fail() {
  echo "FAIL $*"
  exit 1
}

command -v sta > /dev/null 2>&1 || fail "sta not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$work" || fail "cannot create $work"

# Both corners of the block, and for the clock check each corner of one
# slice alone
case $check in
  timing) runs="block:slow block:fast" ;;
  clock) runs="block:slow block:fast slice:slow slice:fast" ;;
  *) fail "first argument must be timing or clock, not $check" ;;
esac
runs=${FLAT_RUNS:-$runs}
script=scripts/flat_timing.tcl
[ "$check" = clock ] && script=scripts/clock_tree_check.tcl

# Two sessions at a time, as many as the cores given to the check
pids=""
running=0
for run in $runs; do
  scope=${run%%:*}
  corner=${run##*:}
  log=$work/${scope}_$corner.log
  SCOPE=$scope CORNER=$corner sta -no_splash -exit "$script" > "$log" 2>&1 &
  pids="$pids $!:$log"
  running=$((running + 1))
  if [ "$running" -ge 2 ]; then
    wait
    running=0
  fi
done
wait

# A run passes only if sta ended normally, printed its summary line and
# left nothing unmatched or unlinked. Missing Liberty arcs of the kit's
# XOR, XNOR and HA views are known and left out.
failures=0
for entry in $pids; do
  log=${entry#*:}
  grep -E "^(PASS|FAIL|     )" "$log"
  summary=$(grep -E "^(flat_timing|clock_tree_check) .*: [0-9]+ failures$" "$log")
  problems=$(grep -E "^Error|Creating black box|Warning.*(not found|mismatch|unsupported)" "$log" \
    | grep -v "timing group" | head -5)
  if [ -n "$problems" ]; then
    echo "$problems" | sed 's/^/     /'
    echo "FAIL $log: errors or unmatched names in the sta log"
    failures=$((failures + 1))
  elif [ -z "$summary" ]; then
    tail -5 "$log" | sed 's/^/     /'
    echo "FAIL $log: sta stopped before its summary"
    failures=$((failures + 1))
  elif ! echo "$summary" | grep -q ": 0 failures$"; then
    failures=$((failures + 1))
  fi
done

echo "flat $check: $failures of $(echo "$runs" | wc -w) runs failed"
[ "$failures" -eq 0 ]
