#!/usr/bin/env bash
# The checks of every landing, in order; each one runs even when an earlier one failed.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log"
  fi
}

# a sign-off run exits 0 on SIGNOFF PASS, OPEN or PARTIAL
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out"
}

# function: lock, design, testbench and mutants, beside the layout runs
( step function signoff_step build/ci/function signoff/tru.toml -j "${CI_JOBS:-8}" --only lock,design,bench,mutants
  echo "$passed $failed ${failures[*]}" > "$log_dir/function.result" ) &
function_job=$!
step lane-lock signoff_step build/ci/lane-lock signoff/tru_lane.toml --only lock,design

# no control output unknown after reset, in four states
step xcheck bash tools/xcheck.sh

# layout of both levels at full size, as far as the flow goes
step lane-flow make lane-ci
step top-flow make top-ci

# scan shift through every chain of the routed lane
step lane-scan make scan-flush

# constraints and taps before routing
step lane-early signoff_step build/ci/lane-early signoff/tru_lane.toml --early build/lane/3_3_place.def
step top-early signoff_step build/ci/top-early signoff/tru.toml --early build/top/5_place.def

# floorplan and scan targets, and the same check on a bad input
step lane-floorplan python3 scripts/check_floorplan.py lane build/lane/3_3_place.def
step top-floorplan python3 scripts/check_floorplan.py top build/top/5_place.def
step floorplan-bad-input bash scripts/check_floorplan_fails.sh build/lane/3_3_place.def

wait "$function_job"
read -r function_passed function_failed function_failures < "$log_dir/function.result"
passed=$((passed + function_passed))
failed=$((failed + function_failed))
[ -n "${function_failures:-}" ] && failures+=($function_failures)

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
