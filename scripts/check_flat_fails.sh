#!/usr/bin/env bash
# The flat timing judge must fail on a tap spread over its limit, on a missing report and on an empty one.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
  echo "usage: $0 REPORT..."
  exit 2
fi
reports=("$@")
work=build/flat/bad
rm -rf "$work"
mkdir -p "$work"

judge() {
  python3 scripts/check_clock_targets.py "$@" > "$work/judge.txt" 2>&1 && return 0 || return 1
}

# Untouched copies, for the verdicts that the bad inputs must turn
copies=()
for report in "${reports[@]}"; do
  cp "$report" "$work/"
  copies+=("$work/$(basename "$report")")
done
judge "${copies[@]}" || true
cp "$work/judge.txt" "$work/judge_good.txt"
first=$(sed -n 's/^Flat timing of tru, mode \(\S*\), corner \(\S*\).*/\1 \2/p' "${copies[0]}")
if ! grep -q "^PASS  $first *tap spread " "$work/judge_good.txt"; then
  echo "the untouched report of $first does not pass its tap spread, so the bad input would prove nothing"
  exit 1
fi

failures=0
expect_fail() {
  local case=$1 pattern=$2
  shift 2
  if judge "$@"; then
    echo "the judge passed $case"
    failures=$((failures + 1))
  elif ! grep -q "$pattern" "$work/judge.txt"; then
    echo "the judge failed on $case, but not for that reason:"
    grep '^FAIL' "$work/judge.txt" | head -5
    failures=$((failures + 1))
  else
    echo "the judge failed on $case, as it must: $(grep -m1 "$pattern" "$work/judge.txt")"
  fi
}

# Tap spread of 30 ps in the first run
sed -E 's/^tap spread [0-9.]+ /tap spread 30.0 /' "${copies[0]}" > "$work/spread.rpt"
if cmp -s "${copies[0]}" "$work/spread.rpt"; then
  echo "the bad input could not be made: no tap spread in ${copies[0]}"
  exit 1
fi
expect_fail "a tap spread of 30 ps" "^FAIL  $first *tap spread *30.0 ps" "$work/spread.rpt" "${copies[@]:1}"

# Last run's report empty, then missing
last=${copies[-1]}
: > "$last"
expect_fail "an empty report" "^FAIL .*empty: $last" "${copies[@]}"
rm "$last"
expect_fail "a missing report" "^FAIL .*missing: $last" "${copies[@]}"

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "the flat timing judge failed on every bad input, as it must"
