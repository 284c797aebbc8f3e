#!/usr/bin/env bash
# The four-copies check must fail on a copy placed off the track grid, on an abstract with one pin moved by half
# a track, on a copy in an orientation that the integration notes do not allow, and on a timing model of
# another cell.
set -euo pipefail
cd "$(dirname "$0")/.."

for name in LAYOUT_RUN FOUR_COPIES_DIR FOUR_COPIES_LEF FOUR_COPIES_LIBS FOUR_COPIES_RULES; do
  if [ -z "${!name:-}" ]; then
    echo "$name is not set; run this through make check-four-copies-bad-input"
    exit 2
  fi
done
work=$FOUR_COPIES_DIR/bad
rm -rf "$work"
mkdir -p "$work"
lef=$FOUR_COPIES_LEF
libs=$FOUR_COPIES_LIBS

# One run, two copies in R0 and two in MX unless a case says otherwise; the report is RUN.txt in the work folder.
check() {
  local run=$1
  shift
  rm -f "$work/$run.txt"
  env FOUR_COPIES_ORIENTATIONS="R0 R0 MX MX" "$@" FOUR_COPIES_DIR="$work" FOUR_COPIES_RUN="$run" \
    $LAYOUT_RUN flow/handoff/four_copies.tcl > "$work/$run.log" 2>&1
}

if ! check good FOUR_COPIES_LEF="$lef" FOUR_COPIES_LIBS="$libs"; then
  echo "the untouched views fail in R0 and MX, so the bad inputs would prove nothing:"
  grep '^FAIL' "$work/good.txt" 2>/dev/null || tail -5 "$work/good.log"
  exit 1
fi

failures=0
expect_fail() {
  local case=$1 run=$2 pattern=$3
  shift 3
  if check "$run" "$@"; then
    echo "the check passed $case"
    failures=$((failures + 1))
  elif [ ! -f "$work/$run.txt" ] || ! grep -q "$pattern" "$work/$run.txt"; then
    echo "the check failed on $case, but not for that reason:"
    grep '^FAIL' "$work/$run.txt" 2>/dev/null | head -5 || tail -5 "$work/$run.log"
    failures=$((failures + 1))
  else
    echo "the check failed on $case, as it must: $(grep -m1 "$pattern" "$work/$run.txt")"
  fi
}

# The second copy, in R0, half an M5 track east of its place
expect_fail "a copy off the track grid" nudged "^FAIL copy1: [0-9]* pin shapes off track" \
  FOUR_COPIES_LEF="$lef" FOUR_COPIES_LIBS="$libs" FOUR_COPIES_NUDGE="copy1 0.024 0"

# The last copy, in MX, half an M4 track north of its place
expect_fail "a mirrored copy off the track grid" nudged_mirrored "^FAIL copy3: [0-9]* pin shapes off track" \
  FOUR_COPIES_LEF="$lef" FOUR_COPIES_LIBS="$libs" FOUR_COPIES_NUDGE="copy3 0 0.024"

# The last copy mirrored about the y axis, which the notes do not allow
expect_fail "a copy in MY" mirrored_y "^FAIL copy3: orientation MY" \
  FOUR_COPIES_LEF="$lef" FOUR_COPIES_LIBS="$libs" FOUR_COPIES_ORIENTATIONS="R0 R0 MX MY"

# One M5 pin of the abstract half a track east
python3 - "$lef" "$work/moved.lef" <<'PYTHON'
import re
import sys
source, target = sys.argv[1:]
text = open(source).read()
start = text.index("PIN mreq_addr[0]\n")
end = text.index("END mreq_addr[0]\n", start)
block = text[start:end]
match = re.search(r"LAYER M5 ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)
if not match:
    sys.exit("mreq_addr[0] has no M5 rectangle in " + source)
left, bottom, right, top = (float(value) for value in match.groups())
moved = f"RECT  {left + 0.024:.3f} {bottom:g} {right + 0.024:.3f} {top:g} ;"
block = block[:match.start(1) - len("RECT  ")] + moved + block[match.end(4) + 2:]
open(target, "w").write(text[:start] + block + text[end:])
PYTHON
expect_fail "a pin moved by half a track" moved "^FAIL copy0: 1 pin shapes off track" \
  FOUR_COPIES_LEF="$work/moved.lef" FOUR_COPIES_LIBS="$libs"

# Timing models of another cell name, so nothing links to tru
renamed=""
set -- $libs
while [ $# -ge 2 ]; do
  sed 's/^\( *cell *( *"\?\)tru\("\? *)\)/\1tru_other\2/' "$2" > "$work/other_$1.lib"
  renamed="$renamed $1 $work/other_$1.lib"
  shift 2
done
expect_fail "a timing model of another cell" renamed "^FAIL copy0: no timing model linked" \
  FOUR_COPIES_LEF="$lef" FOUR_COPIES_LIBS="$renamed"

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "the four-copies check failed on every bad input, as it must"
