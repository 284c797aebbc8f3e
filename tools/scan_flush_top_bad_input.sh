#!/bin/sh
# The top's scan flush on a copy of the top netlist with one APB flop cut out of chain 35; passes only if the flush fails
set -e

TOP_NETLIST=${1:-build/top/6_final.v}
LANE_NETLIST=${2:-build/lane/6_final.v}
BUILD_DIR=${BUILD_DIR:-build/scan_top/bad_input}

mkdir -p "$BUILD_DIR"
BROKEN="$BUILD_DIR/6_final_broken.v"

# bypass of one flop
# The flop in the middle of the APB flops that feeds another one directly is skipped: the next flop takes
# its SI from the skipped flop's own chain input, which shortens chain 35 by one bit and flips its polarity.
python3 - "$TOP_NETLIST" "$BROKEN" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
flop = re.compile(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")

flops = {}
driven_by = {}
for match in flop.finditer(text):
    connections = {p: n.strip() for p, n in pin.findall(match.group(2))}
    flops[match.group(1)] = (match, connections)
    driven_by[connections.get("QN")] = match.group(1)

pairs = []
for name, (match, connections) in flops.items():
    previous = driven_by.get(connections.get("SI"))
    if name.startswith("\\u_apb") and previous is not None and previous.startswith("\\u_apb"):
        pairs.append((name, previous))
if not pairs:
    sys.exit("no APB flop takes its chain input straight from another one")
name, skipped = sorted(pairs)[len(pairs) // 2]

match, connections = flops[name]
bypass = flops[skipped][1]["SI"]
statement = re.sub(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)", lambda m: ".SI(%s )" % bypass, match.group(0), count=1)
open(sys.argv[2], "w").write(text[:match.start()] + statement + text[match.end():])
print("%s now takes SI from %s, the chain input of %s" % (name, bypass, skipped))
EOF

# The trace of the broken copy must find the skipped flop on no chain.
status=0
BUILD_DIR="$BUILD_DIR/trace" tools/scan_flush_top.sh "$BROKEN" "$LANE_NETLIST" > "$BUILD_DIR/trace.log" 2>&1 || status=$?
tail -2 "$BUILD_DIR/trace.log"
if [ $status -ne 0 ] && grep -q 'scan flops are on no chain' "$BUILD_DIR/trace.log"; then
  trace=fail
else
  trace=pass
fi
echo "trace of the broken copy: $trace"

# The broken copy shifted against the chains of the intact netlist must fail at scan_out[35] alone.
status=0
BUILD_DIR="$BUILD_DIR/shift" tools/scan_flush_top.sh "$BROKEN" "$LANE_NETLIST" "$TOP_NETLIST" > "$BUILD_DIR/shift.log" 2>&1 || status=$?
grep 'BENCH FAIL chain' "$BUILD_DIR/shift.log" | head -5 || true
grep 'bits checked' "$BUILD_DIR/shift.log" || true
others=$(grep 'BENCH FAIL chain' "$BUILD_DIR/shift.log" | grep -cv 'BENCH FAIL chain 35 ' || true)
if [ $status -ne 0 ] && grep -q 'BENCH FAIL chain 35 ' "$BUILD_DIR/shift.log" && [ "$others" -eq 0 ]; then
  shift=fail
else
  shift=pass
fi
echo "shift of the broken copy: $shift"

if [ $trace = fail ] && [ $shift = fail ]; then
  echo "scan flush bad input: pass (both runs failed on the broken chain)"
else
  echo "scan flush bad input: FAIL (logs in $BUILD_DIR)"
  exit 1
fi
