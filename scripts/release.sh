#!/usr/bin/env bash
# Release build: both levels rebuilt to GDS, the hand-off views from that build, the sign-off command on the lane
# and the top with --record, our own checks, the checks of the views, and the views against the committed ones.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/release_logs
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name started $(date -u '+%H:%M UTC')"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo pass > "$log_dir/$name.result"
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    echo fail > "$log_dir/$name.result"
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log"
  fi
}

# The command exits 0 on SIGNOFF OPEN as well, and only SIGNOFF PASS signs a level off.
signoff_level() {
  local config=$1
  local jobs=$2
  local report=build/signoff/$(basename "$config" .toml)/report.json
  rm -f "$report"
  signoff run "$config" -j "$jobs" --record || return 1
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' "$report"
}

commit=$(git rev-parse HEAD 2>/dev/null || echo "not a git checkout")
if ! git diff --quiet HEAD 2>/dev/null; then
  commit="$commit with uncommitted changes"
fi
echo "release build of $commit, started $(date -u '+%Y-%m-%d %H:%M UTC')"

# Lane first: the top's levels check reads the lane's report
step lane-flow make lane-ci
( step lane-signoff signoff_level signoff/tru_lane.toml "${SIGNOFF_JOBS:-6}"
  step lane-scan make scan-flush ) &
lane_jobs=$!
step top-flow make top-ci

# The views come from this build, and the top's sign-off run compares the committed ones with them.
step handoff make handoff
step views make compare-views
wait "$lane_jobs"

# The top's run is the heaviest, so the other checks go beside it two at a time.
( step top-signoff signoff_level signoff/tru.toml "${SIGNOFF_JOBS:-8}" ) &
top_job=$!
step top-scan make scan-flush-top
step four-state bash tools/xcheck.sh
step flat-timing make flat-timing
step targets make check-targets
step lane-floorplan python3 scripts/check_floorplan.py lane build/lane/3_3_place.def
step top-floorplan python3 scripts/check_floorplan.py top build/top/5_place.def
step models make check-models
step four-copies make check-four-copies
wait "$top_job"

names="lane-flow lane-signoff lane-scan top-flow handoff views top-signoff top-scan four-state flat-timing targets"
names="$names lane-floorplan top-floorplan models four-copies"
passed=$(grep -lx pass "$log_dir"/*.result | wc -l)
failed=$(grep -lx fail "$log_dir"/*.result | wc -l)
echo
for result in $(grep -lx fail "$log_dir"/*.result); do
  echo "failed: $(basename "$result" .result)"
done
echo "release: $passed passed, $failed failed, ${SECONDS} s, commit $commit"
# A step whose verdict file is missing (a crash, a full disk) counts as failed.
missing=0
for name in $names; do
  if ! grep -qx pass "$log_dir/$name.result" 2>/dev/null; then
    echo "no pass from: $name"
    missing=$((missing + 1))
  fi
done
[ "$failed" -eq 0 ] && [ "$missing" -eq 0 ]
