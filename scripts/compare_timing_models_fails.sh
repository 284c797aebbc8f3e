#!/usr/bin/env bash
# The model comparison must fail on a changed arc, a missing arc, a line it cannot read, a model cut short and a
# missing model.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 4 ] || [ "$1" != "--corner" ]; then
  echo "usage: $0 --corner CORNER FLAT MODEL [--corner ...], of which the first corner is used"
  exit 2
fi
corner=$2
flat=$3
model=$4
work=$(dirname "$flat")/bad
rm -rf "$work"
mkdir -p "$work"

compare() {
  python3 scripts/compare_timing_models.py --corner "$corner" "$1" "$2" > "$work/comparison.txt" 2>&1 && return 0 || return 1
}

# The rows that the bad inputs aim at must pass on the untouched files, or their failing would prove nothing.
compare "$flat" "$model" || true
cp "$work/comparison.txt" "$work/comparison_good.txt"
for row in "memory return   setup" "tuple           hold"; do
  if ! grep -q "^PASS  $corner *$row " "$work/comparison_good.txt"; then
    echo "the untouched model of $corner does not pass its row '$row', so the bad input would prove nothing"
    exit 1
  fi
done

failures=0
expect_fail() {
  local case=$1 pattern=$2
  shift 2
  if compare "$@"; then
    echo "the comparison passed $case"
    failures=$((failures + 1))
  elif ! grep -q "$pattern" "$work/comparison.txt"; then
    echo "the comparison failed on $case, but not for that reason:"
    grep '^FAIL' "$work/comparison.txt" | head -5
    failures=$((failures + 1))
  else
    echo "the comparison failed on $case, as it must: $(grep -m1 "$pattern" "$work/comparison.txt")"
  fi
}

# Edits one pin's timing group in a copy of the model: shift its constraint tables, or drop the group.
edit_model() {
  python3 - "$model" "$1" "$2" "$3" "$4" <<'EOF'
import re
import sys
source, target, pin, kind, action = sys.argv[1:]
text = open(source).read()
start = text.index(f'pin("{pin}")')
group = text.index(f"timing_type : {kind};", start)
begin = text.rindex("timing()", start, group)
depth = 0
for end in range(text.index("{", begin), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
body = text[begin:end + 1]
if action == "drop":
    body = ""
else:
    shift = float(action)
    body = re.sub(r"values\((.*?)\);", lambda match: "values(" + re.sub(
        r"-?[0-9]+(\.[0-9]+)?", lambda number: f"{float(number.group(0)) + shift:.2f}", match.group(1)) + ");",
        body, flags=re.S)
open(target, "w").write(text[:begin] + body + text[end + 1:])
EOF
}

# Setup of one memory return pin 10 ps later
edit_model "$work/shifted.lib" "mrsp_data[0]" setup_rising 10
expect_fail "a setup arc 10 ps off" "^FAIL  $corner *memory return   setup .* [1-9][0-9]*$" "$flat" "$work/shifted.lib"

# Hold arc of tup_ready dropped
edit_model "$work/dropped.lib" "tup_ready" hold_rising drop
expect_fail "a missing hold arc" "^FAIL  $corner *tuple *hold .*pins without a model arc (tup_ready)" "$flat" "$work/dropped.lib"

# A line that the comparison cannot read, in the flat figures
sed '5a input mrsp_data[0] setup clk fast' "$flat" > "$work/unread.txt"
expect_fail "a flat line it cannot read" "^FAIL  $corner: .*line 6 not parsed" "$work/unread.txt" "$model"

# The model cut short, then missing
head -n 20000 "$model" > "$work/short.lib"
expect_fail "a model cut short" "^FAIL  $corner: .*not parsed: the file ends inside" "$flat" "$work/short.lib"
expect_fail "a missing model" "^FAIL  $corner: model missing" "$flat" "$work/missing.lib"

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "the model comparison failed on every bad input, as it must"
