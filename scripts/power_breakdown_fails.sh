#!/usr/bin/env bash
# The power breakdown must pass both untouched runs and fail on each doctored copy, for the reason doctored
set -uo pipefail
cd "$(dirname "$0")/.."

lane=${POWER_LANE_DIR:-build/signoff/tru_lane}
# An empty POWER_TOP_DIR runs the lane's cases alone, for a lane whose top has no run yet. The script then
# fails, because the top's cases did not run.
top=${POWER_TOP_DIR-build/signoff/tru}
scratch=${POWER_SCRATCH:-build/power/bad}
rm -rf "$scratch"
mkdir -p "$scratch"

caught=0
missed=0

breakdown() {
  python3 scripts/power_breakdown.py "$@"
}

# expect_failure NAME PATTERN COMMAND...
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$scratch/$name.log
  if "$@" > "$log" 2>&1; then
    echo "MISSED $name: the breakdown passed the bad input"
    missed=$((missed + 1))
  elif ! grep -Eq "$pattern" "$log"; then
    echo "MISSED $name: the breakdown failed, but not with '$pattern'; see $log"
    missed=$((missed + 1))
  else
    echo "caught $name: $(grep -Em1 "$pattern" "$log" | cut -c1-160)"
    caught=$((caught + 1))
  fi
}

made() {
  if [ ! -s "$2" ] || cmp -s "$1" "$2"; then
    echo "MISSED $3: the bad input could not be made from $1"
    missed=$((missed + 1))
    return 1
  fi
}

# copy_run SOURCE NAME: a folder of links to the run's report, power and activity files, in which a case replaces one
copy_run() {
  local copy=$scratch/$2
  mkdir -p "$copy/power" "$copy/activity"
  ln -s "$(realpath "$1/report.json")" "$copy/report.json"
  ln -s "$(realpath "$1/activity/activity.tcl")" "$copy/activity/activity.tcl"
  for file in "$1"/power/*; do
    ln -s "$(realpath "$file")" "$copy/power/$(basename "$file")"
  done
  echo "$copy"
}

# The untouched runs must pass, or the cases below prove nothing.
if ! breakdown "$lane" > "$scratch/good_lane.log" 2>&1 ||
   { [ -n "$top" ] && ! breakdown "$top" --lane "$lane" > "$scratch/good_top.log" 2>&1; }; then
  echo "the untouched runs fail the breakdown:"
  grep -h '^FAIL' "$scratch"/good_*.log
  exit 1
fi
echo "the untouched runs pass: $lane${top:+ and $top}"

# A power figure that is not a number
copy=$(copy_run "$lane" unparsable)
rm "$copy/power/instances.tsv"
sed '5000s/\t[^\t]*$/\tn\/a/' "$lane/power/instances.tsv" > "$copy/power/instances.tsv"
made "$lane/power/instances.tsv" "$copy/power/instances.tsv" unparsable &&
  expect_failure unparsable '^FAIL power breakdown: .*instances.tsv:5000: total_w .n/a. is not a number' \
    breakdown "$copy"

# A line cut short
copy=$(copy_run "$lane" short-line)
rm "$copy/power/instances.tsv"
sed '7000s/\t[^\t]*$//' "$lane/power/instances.tsv" > "$copy/power/instances.tsv"
made "$lane/power/instances.tsv" "$copy/power/instances.tsv" short-line &&
  expect_failure short-line '^FAIL power breakdown: .*instances.tsv:7000: 5 fields, the header has 6' breakdown "$copy"

# A column renamed
copy=$(copy_run "$lane" no-column)
rm "$copy/power/instances.tsv"
sed '1s/leakage_w/leak_w/' "$lane/power/instances.tsv" > "$copy/power/instances.tsv"
made "$lane/power/instances.tsv" "$copy/power/instances.tsv" no-column &&
  expect_failure no-column '^FAIL power breakdown: .*no column leakage_w' breakdown "$copy"

# The report missing, and the register files' Liberty missing
copy=$(copy_run "$lane" no-report)
rm "$copy/report.json"
expect_failure no-report '^FAIL power breakdown: missing input .*report.json' breakdown "$copy"

copy=$(copy_run "$lane" no-liberty)
rm "$copy"/power/macro*.lib
expect_failure no-liberty '^FAIL power breakdown: fakeregfile_\w+ is neither a kit cell nor a macro' breakdown "$copy"

# The activity file missing, and one register-file clock pin missing from it
copy=$(copy_run "$lane" no-activity)
rm "$copy/activity/activity.tcl"
expect_failure no-activity '^FAIL power breakdown: missing input .*activity/activity.tcl' breakdown "$copy"

copy=$(copy_run "$lane" no-pin-rate)
rm "$copy/activity/activity.tcl"
grep -vF 'activity(u_slice.g_bank\[3\].u_ram.u_macro.wclk)' "$lane/activity/activity.tcl" \
  > "$copy/activity/activity.tcl"
made "$lane/activity/activity.tcl" "$copy/activity/activity.tcl" no-pin-rate &&
  expect_failure no-pin-rate '^FAIL power breakdown: .*: no toggle rate for u_slice.g_bank\[3\].u_ram.u_macro.wclk$' \
    breakdown "$copy"

# A latch of the kit, which no family takes
copy=$(copy_run "$lane" unknown-family)
rm "$copy/power/instances.tsv"
awk 'BEGIN { FS = OFS = "\t" } !done && $2 ~ /^SDFH/ { sub(/^SDFHx[0-9]+/, "DHLx1", $2); done = 1 } { print }' \
  "$lane/power/instances.tsv" > "$copy/power/instances.tsv"
made "$lane/power/instances.tsv" "$copy/power/instances.tsv" unknown-family &&
  expect_failure unknown-family '^FAIL power breakdown: .*: DHLx1_ASAP7_75t_[A-Z]+ is a kit cell of no family' \
    breakdown "$copy"

# A hold buffer under a name that no rule knows
copy=$(copy_run "$lane" unknown-name)
rm "$copy/power/instances.tsv"
awk 'BEGIN { FS = OFS = "\t" } !done && $1 ~ /^hold[0-9]+$/ { $1 = "spare_buffer"; done = 1 } { print }' \
  "$lane/power/instances.tsv" > "$copy/power/instances.tsv"
made "$lane/power/instances.tsv" "$copy/power/instances.tsv" unknown-name &&
  expect_failure unknown-name '^FAIL power breakdown: spare_buffer \(BUF.*\): neither a unit' breakdown "$copy"

# A lane total 1 mW above what its cells and the fixed estimate come to
copy=$(copy_run "$lane" total)
rm "$copy/report.json"
python3 - "$lane/report.json" "$copy/report.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] += 1.0
json.dump(report, open(sys.argv[2], "w"), indent=1)
EOF
expect_failure total '^FAIL power breakdown: does not reconcile .*cell kinds [0-9.]+ mW against power_mw' \
  breakdown "$copy"

# A baseline gets the same checks
expect_failure baseline-total '^FAIL power breakdown: baseline .*: does not reconcile .*cell kinds' \
  breakdown "$lane" --baseline "$copy"

# One scan flop drawing 1 mW more than the report's totals allow
copy=$(copy_run "$lane" flop)
rm "$copy/power/instances.tsv"
awk 'BEGIN { FS = OFS = "\t"; CONVFMT = OFMT = "%.15g" }
     !done && $2 ~ /^SDFH/ { $3 += 0.001; $6 += 0.001; done = 1 }
     { print }' \
  "$lane/power/instances.tsv" > "$copy/power/instances.tsv"
made "$lane/power/instances.tsv" "$copy/power/instances.tsv" flop &&
  expect_failure flop '^FAIL power breakdown: does not reconcile .*flops [0-9.]+ mW against sequential_power_mw' \
    breakdown "$copy"

# The top against a lane run of another power, and without any lane run
if [ -z "$top" ]; then
  echo "power breakdown bad inputs: $caught caught, $missed missed, the top's cases not run for want of a top run"
  exit 1
fi

copy=$(copy_run "$lane" other-lane)
rm "$copy/report.json"
sed 's/"power_mw": [0-9][0-9.]*/"power_mw": 180.0/' "$lane/report.json" > "$copy/report.json"
made "$lane/report.json" "$copy/report.json" other-lane &&
  expect_failure other-lane '^FAIL power breakdown: .*macro_power_mw [0-9.]+ mW against 8 lanes at 180.000' \
    breakdown "$top" --lane "$copy"

expect_failure no-lane '^FAIL power breakdown: tru_lane is a hardened partition' breakdown "$top"

# A baseline of the other level
expect_failure baseline-level '^FAIL power breakdown: baseline .*: a run of tru, not of tru_lane' \
  breakdown "$lane" --baseline "$top"

echo "power breakdown bad inputs: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
