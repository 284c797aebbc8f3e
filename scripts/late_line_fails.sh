#!/usr/bin/env bash
# The late-line stream of review_r5 must fail when its line comes back too early to be overtaken by a lap
set -uo pipefail
cd "$(dirname "$0")/.."

scratch=${SCRATCH:-build/late_line_fails}
make -s bench-build || exit 1
bench=$(realpath "${BENCH_BIN:-build/tb/obj/Vtru_tb}")
rm -rf "$scratch"
mkdir -p "$scratch/tests"
cp -r tests/cases "$scratch/tests/"

# 16 cycles instead of 400
python3 - "$scratch/tests/cases/review_r5.cfg" <<'EOF' || exit 1
import sys
path = sys.argv[1]
lines = open(path).read().split("\n")
changed = 0
for index, line in enumerate(lines):
    words = line.split(" ")
    if len(words) > 14 and not line.startswith("//") and words[14] != "0":
        words[14] = "10"
        lines[index] = " ".join(words)
        changed += 1
if changed != 1:
    sys.exit("expected one stream with a late line in %s, found %d" % (path, changed))
open(path, "w").write("\n".join(lines))
EOF

log=$scratch/run.log
(cd "$scratch" && "$bench" +test=review_r5 +period_ns=0.714) > "$log" 2>&1
if grep -q 'was overtaken only up to line' "$log" && grep -q 'BENCH FAIL' "$log"; then
  echo "caught early line: $(grep -m1 'was overtaken only' "$log" | sed 's/^BENCH FAIL at cycle [0-9]*: //')"
  exit 0
fi
echo "MISSED early line: the late-line check passed a stream whose line was not overtaken; see $log"
exit 1
