#!/usr/bin/env bash
# Landing checks: sign-off's function and early constraint checks at both
# levels, and the slice flow through global placement with its own checks.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
cores=${CI_SIGNOFF_CORES:-5}
checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

# One step: its command, log and verdict file
step() {
  local name=$1
  shift
  if "$@" > build/ci/$name.log 2>&1; then
    echo PASS > build/ci/$name.result
  else
    echo FAIL > build/ci/$name.result
  fi
}

rm -f build/ci/*.result

# The bench and mutants need only the RTL, so they run beside the flow
step top_function signoff run signoff/rtb_top.toml -j "$cores" --only "$checks" --out build/signoff/ci_top_function &
function_job=$!

# The slice flow, and the top's synthesis with the slice's function checks,
# in two more lanes
(
  step xprop scripts/xprop_check.sh
  step gate_idle scripts/gate_idle_check.sh
  step slice_flow make ci-flow
  step slice_early signoff run signoff/rtb_slice.toml -j "$cores" --early build/rtb_slice/3_gpl.odb --out build/signoff/ci_slice_early
) &
slice_job=$!
step top_synthesis make top-sdc
step top_early signoff run signoff/rtb_top.toml -j "$cores" --early build/rtb_top/1_synth.v --out build/signoff/ci_top_early
step slice_function signoff run signoff/rtb_slice.toml -j "$cores" --only lock,design,bench,coverage --out build/signoff/ci_slice_function
wait $slice_job
wait $function_job

passed=0
failed=0
for name in top_function xprop gate_idle slice_flow slice_early top_synthesis top_early slice_function; do
  verdict=$(cat build/ci/$name.result 2>/dev/null || echo FAIL)
  echo "$verdict  $name"
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" build/ci/$name.log | sed 's/^/      /' | tail -n 12
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
