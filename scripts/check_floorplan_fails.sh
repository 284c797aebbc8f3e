#!/usr/bin/env bash
# The floorplan check must fail on a lane whose first slice bank is flipped.
set -euo pipefail
cd "$(dirname "$0")/.."

good=$1
bad=build/ci/floorplan_bad.def
mkdir -p "$(dirname "$bad")"
sed -E \
  -e '0,/(fakeregfile_64x64 \+ (PLACED|FIXED) \( [0-9-]+ [0-9-]+ \)) N/s//\1 FS/' \
  "$good" > "$bad"
if cmp -s "$good" "$bad"; then
  echo "the bad input could not be made: no slice bank found in $good"
  exit 1
fi

if python3 scripts/check_floorplan.py lane "$bad"; then
  echo "the floorplan check passed a flipped bank"
  exit 1
fi
echo "the floorplan check failed on the bad input, as it must"
