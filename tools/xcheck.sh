#!/bin/bash
# Four-state simulation of tb/tru_xcheck_tb.sv in Poppy: no control output may be unknown after reset.
# Files in $PATCH_DIR replace the RTL files of the same name, to show that the check can fail.
set -euo pipefail

SIM=${SIM:-poppy}
THREADS=${THREADS:-4}
BUILD_DIR=${BUILD_DIR:-build/tb/xcheck}
PATCH_DIR=${PATCH_DIR:-}

mkdir -p "$BUILD_DIR"
list="$BUILD_DIR/files.f"
python3 -c 'import json; print(*json.load(open("design.json"))["files"], sep="\n")' > "$list"
printf '%s\n' rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v tests/models/ICGx1_ASAP7_75t_R.v tb/tru_xcheck_tb.sv >> "$list"

if [ -n "$PATCH_DIR" ]; then
  for patched in "$PATCH_DIR"/*.sv; do
    sed -i "s|^.*/$(basename "$patched")\$|$patched|" "$list"
  done
fi

log="$BUILD_DIR/xcheck.log"
status=0
"$SIM" sim -f "$list" --top tru_xcheck_tb --timescale 1ns/1ps --threads "$THREADS" --build-threads "$THREADS" \
  --seed 1 +period_ns=0.714 > "$log" 2>&1 || status=$?
# summaries only: a clean log has no ERROR lines, which grep reports as a failure
grep -E 'XCHECK' "$log" || true
grep -E '^ERROR' "$log" | grep -v 'tru_xcheck_tb' | sed 's/ at .*//; s/ of line .*//; s/ of address .*//' | sort | uniq -c || true
grep -E '^ERROR: tb/tru_xcheck_tb' "$log" | head -10 || true
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
  echo "xcheck: FAIL (exit $status, log $log)"
  exit 1
fi
echo "xcheck: pass"
