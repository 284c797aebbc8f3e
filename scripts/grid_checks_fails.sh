#!/usr/bin/env bash
# The grid checks must fail on each doctored grid or feed point list, on the item that the doctoring breaks.
# The make target top-grid-checks-bad-input passes the layout tool's command in LAYOUT_RUN.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
grid_db=${1:-$build/top/4_grid.odb}
grid_def=${grid_db%.odb}.def
sources=${2:-signoff/tru_bumps.toml}
scratch=${GRID_SCRATCH:-$build/top/grid_bad}
mkdir -p "$scratch"

caught=0
missed=0

# run_check NAME CHECK DB DEF SOURCES: one check on one input, its output in NAME.log
run_check() {
  local name=$1 check=$2 db=$3 def=$4 points=$5
  make --no-print-directory "top-grid-$check" BUILD="$build" GRID_DB="$db" GRID_DEF="$def" \
    BUMP_SOURCES="$points" GRID_DROP_OUT="$scratch/$name" > "$scratch/$name.log" 2>&1
}

# expect_failure NAME CHECK PATTERN DB DEF SOURCES
expect_failure() {
  local name=$1 check=$2 pattern=$3
  shift 3
  if run_check "$name" "$check" "$@"; then
    echo "MISSED $name: the $check check passed"
    missed=$((missed + 1))
  elif ! grep -Eq "$pattern" "$scratch/$name.log"; then
    echo "MISSED $name: the $check check failed, but not on '$pattern'; see $scratch/$name.log"
    missed=$((missed + 1))
  else
    echo "caught $name: $(grep -Em1 "$pattern" "$scratch/$name.log")"
    caught=$((caught + 1))
  fi
}

# doctor FAULT: a copy of the grid with some vias removed
doctor() {
  GRID_DB="$grid_db" GRID_FAULT=$1 GRID_FAULT_DB="$scratch/$1.odb" GRID_FAULT_DEF="$scratch/$1.def" \
    $LAYOUT_RUN scripts/grid_faults.tcl > "$scratch/$1.make.log" 2>&1 \
    || { echo "MISSED $1: the bad grid could not be made; see $scratch/$1.make.log"; missed=$((missed + 1)); return 1; }
}

# The untouched grid must pass what the bad inputs are to break: every pin
# shape's cuts, and the strips' drop with the feed points read.
run_check good-vias vias "$grid_db" "$grid_def" "$sources" || { echo "the untouched grid fails the via check"; exit 1; }
run_check good-drop drop "$grid_db" "$grid_def" "$sources"
for item in "VDD: worst north" "VDD: worst south" "VSS: worst north" "VSS: worst south"; do
  if ! grep -q "^$item .*: pass$" "$scratch/good-drop.log"; then
    echo "the untouched grid does not pass '$item', so the bad inputs would prove nothing"
    exit 1
  fi
done

# lane 3 without its V5 cuts
if doctor lane3_no_v5; then
  expect_failure lane3-no-v5-vias vias '^u_lane3 VDD: .*FAIL$' "$scratch/lane3_no_v5.odb" "$scratch/lane3_no_v5.def" "$sources"
  expect_failure lane3-no-v5-drop drop 'Unconnected instance u_lane3|connectivity failed' \
    "$scratch/lane3_no_v5.odb" "$scratch/lane3_no_v5.def" "$sources"
fi

# lane 5 with every other V5 cut removed
if doctor lane5_half_v5; then
  expect_failure lane5-half-v5 vias '^u_lane5 VSS: .*FAIL$' "$scratch/lane5_half_v5.odb" "$scratch/lane5_half_v5.def" "$sources"
fi

# the north strip's rails joined to M5 only at the two ends of the die
if doctor north_rails_ends_only; then
  expect_failure north-rails-ends-only drop '^VDD: worst north .*: FAIL$' \
    "$scratch/north_rails_ends_only.odb" "$scratch/north_rails_ends_only.def" "$sources"
fi

# a feed point moved off its strap into the gap beside it, and above its
# pad's landing, which covers the gaps under the pad
moved=$scratch/moved_point.toml
awk '!done && match($0, /\["M9", [0-9.]+, [0-9.]+\]/) {
       split(substr($0, RSTART, RLENGTH), parts, /[][, ]+/)
       point = sprintf("[\"M9\", %.3f, %.3f]", parts[3] + 1.5, parts[4] + 8.0)
       $0 = substr($0, 1, RSTART - 1) point substr($0, RSTART + RLENGTH)
       done = 1
     } { print }' "$sources" > "$moved"
if cmp -s "$moved" "$sources"; then
  echo "MISSED moved-point: no feed point could be moved"
  missed=$((missed + 1))
else
  expect_failure moved-point drop 'lies on no M9 wire' "$grid_db" "$grid_def" "$moved"
fi

echo "grid check bad inputs: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
