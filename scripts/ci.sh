#!/usr/bin/env bash
# The checks of every landing; each one runs even when an earlier one failed.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

# Each step leaves its verdict in a file of its own, so steps can run side by side.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name started"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo pass > "$log_dir/$name.result"
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    echo fail > "$log_dir/$name.result"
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

# RTL and testbench: lock, design, bench runs, mutants and coverage, beside the layout
( step function signoff_step build/ci/function signoff/tru.toml -j "${CI_JOBS:-6}" --only lock,design,bench,mutants,coverage
  step lane-function signoff_step build/ci/lane-function signoff/tru_lane.toml -j "${CI_JOBS:-6}" --only lock,design,coverage
  step xcheck bash tools/xcheck.sh
  step recount-proof bash scripts/prove_decoder_recount.sh
  step recount-proof-bad-input bash scripts/prove_decoder_recount_fails.sh
  step handshake-proof bash scripts/prove_command_handshake.sh
  step handshake-proof-bad-input bash scripts/prove_command_handshake_fails.sh
  step pbuf-read-proof bash scripts/prove_pbuf_read.sh drain
  step pbuf-read-proof-always bash scripts/prove_pbuf_read.sh always
  step pbuf-read-proof-bad-input bash scripts/prove_pbuf_read_fails.sh
  step counter-proof bash scripts/prove_counters.sh
  step counter-proof-bad-input bash scripts/prove_counters_fails.sh
  step late-line-bad-input bash scripts/late_line_fails.sh ) &
function_jobs=$!

# layout of the lane at full size, as far as the flow goes
step lane-flow make lane-ci

# the top's layout, and beside it the lane's scan flush, early sign-off and equivalence
( step lane-scan make scan-flush
  step lane-early signoff_step build/ci/lane-early signoff/tru_lane.toml --early build/lane/3_3_place.def
  step lane-equiv make equiv-lane
  step equiv-bad-input make equiv-bad-input ) &
lane_jobs=$!
step top-flow make top-ci

# checks of the finished top and of the block as a whole
( step top-equiv make equiv-top
  step top-scan make scan-flush-top ) &
top_jobs=$!
step flat-timing make flat-timing
step flat-bad-input make flat-timing-bad-input
step targets make check-targets
step targets-bad-input make check-targets-bad-input
step lane-floorplan python3 scripts/check_floorplan.py lane build/lane/3_3_place.def
step top-floorplan python3 scripts/check_floorplan.py top build/top/5_place.def

wait "$function_jobs" "$lane_jobs" "$top_jobs"

passed=$(grep -lx pass "$log_dir"/*.result | wc -l)
failed=$(grep -lx fail "$log_dir"/*.result | wc -l)
echo
for result in $(grep -lx fail "$log_dir"/*.result); do
  echo "failed: $(basename "$result" .result)"
done
echo "ci: $passed passed, $failed failed, ${SECONDS} s"
# A step whose verdict file is missing (a crash, a full disk) counts as failed.
missing=0
for name in function lane-function xcheck recount-proof recount-proof-bad-input handshake-proof handshake-proof-bad-input pbuf-read-proof pbuf-read-proof-always pbuf-read-proof-bad-input counter-proof counter-proof-bad-input late-line-bad-input lane-flow lane-scan lane-early lane-equiv equiv-bad-input top-flow top-equiv top-scan flat-timing flat-bad-input targets targets-bad-input lane-floorplan top-floorplan; do
  if ! grep -qx pass "$log_dir/$name.result" 2>/dev/null; then
    echo "no pass from: $name"
    missing=$((missing + 1))
  fi
done
[ "$failed" -eq 0 ] && [ "$missing" -eq 0 ]
