#!/usr/bin/env bash
# The comparison of views with a MANIFEST must pass on the built views and on a GDS whose dates alone
# changed, and fail on a view whose content changed.
set -euo pipefail
cd "$(dirname "$0")/.."

manifest=${1:?usage: compare_manifest_fails.sh MANIFEST}
for name in HANDOFF_DIR HANDOFF_SCRATCH; do
  if [ -z "${!name:-}" ]; then
    echo "$name is not set; run this through make compare-views-bad-input"
    exit 2
  fi
done
work=$HANDOFF_SCRATCH
rm -rf "$work"
mkdir -p "$work"

# A copy of the views, linked, with the two files that the cases change copied
cp -al "$HANDOFF_DIR" "$work/views" 2>/dev/null || cp -a "$HANDOFF_DIR" "$work/views"
for view in tru.gds tru_func.sdc; do
  rm "$work/views/$view"
  cp "$HANDOFF_DIR/$view" "$work/views/$view"
done

if ! python3 scripts/compare_manifest.py "$manifest" "$work/views" > "$work/good.txt"; then
  echo "the untouched views fail the comparison, so the bad inputs would prove nothing:"
  cat "$work/good.txt"
  exit 1
fi

# New dates in the GDS header: the comparison leaves them out, so it must still pass
python3 - "$work/views/tru.gds" <<'PYTHON'
import sys
path = sys.argv[1]
data = bytearray(open(path, "rb").read())
if data[8:10] != b"\x01\x02":
    sys.exit(f"{path}: the second record is not BGNLIB")
data[10:22] = bytes([0x07, 0xe9, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0])
open(path, "wb").write(bytes(data))
PYTHON
if ! python3 scripts/compare_manifest.py "$manifest" "$work/views" > "$work/dates.txt"; then
  echo "the comparison failed on a GDS whose dates alone changed:"
  grep FAIL "$work/dates.txt"
  exit 1
fi
echo "the comparison passed a GDS whose BGNLIB dates alone changed, as it must"

# A larger clock uncertainty added to the stand-alone SDC
echo 'set_clock_uncertainty -setup 99 [get_clocks clk]' >> "$work/views/tru_func.sdc"
if cmp -s "$HANDOFF_DIR/tru_func.sdc" "$work/views/tru_func.sdc"; then
  echo "the doctored SDC equals the built one, so the case proves nothing"
  exit 1
fi
if python3 scripts/compare_manifest.py "$manifest" "$work/views" > "$work/doctored.txt"; then
  echo "the comparison passed a doctored tru_func.sdc"
  exit 1
fi
if ! grep -q '^FAIL tru_func.sdc:' "$work/doctored.txt"; then
  echo "the comparison failed on a doctored tru_func.sdc, but not for that reason:"
  grep FAIL "$work/doctored.txt"
  exit 1
fi
echo "the comparison failed on a doctored view, as it must: $(grep -m1 '^FAIL' "$work/doctored.txt")"
