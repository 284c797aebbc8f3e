#!/bin/sh
# Scan flush of a lane netlist in poppy: tools/scan_flush.sh [NETLIST [REFERENCE]], chains traced in REFERENCE (default NETLIST)
set -e

NETLIST=${1:-build/lane/6_final.v}
REFERENCE=${2:-$NETLIST}
BUILD_DIR=${BUILD_DIR:-build/tb/scan}
SIM=${SIM:-poppy}
THREADS=${THREADS:-4}
SEED=${SEED:-1}
CELLS=${CELLS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}

mkdir -p "$BUILD_DIR"

# chains from scan_out back to scan_in
# Every SDFH flop drives QN, so a chain inverts once per flop and once per inverter between flops.
python3 - "$REFERENCE" > "$BUILD_DIR/chains.txt" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
body = text[text.index(");", text.index("module ")) + 2:]
instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")

driver = {}
flops = 0
for cell, name, pins in instance.findall(body):
    if cell in ("wire", "input", "output"):
        continue
    connections = {p: n.strip() for p, n in pin.findall(pins)}
    flops += cell.startswith("SDFH")
    for output in ("Y", "QN"):
        if output in connections:
            driver[connections[output]] = (cell, name, connections)

chained = set()
for chain in range(4):
    net = "scan_out[%d]" % chain
    length = inverters = buffers = 0
    while net != "scan_in[%d]" % chain:
        if net not in driver:
            sys.exit("chain %d: net %s has no driver that a chain can pass" % (chain, net))
        cell, name, connections = driver[net]
        if cell.startswith("SDFH"):
            if name in chained:
                sys.exit("chain %d: flop %s is on a chain already" % (chain, name))
            chained.add(name)
            length += 1
            net = connections["SI"]
        elif cell.startswith(("INV", "CKINV")):
            inverters += 1
            net = connections["A"]
        elif cell.startswith(("BUF", "HB")):
            buffers += 1
            net = connections["A"]
        else:
            sys.exit("chain %d: %s (%s) between flops" % (chain, name, cell))
    print(chain, length, inverters, buffers, (length + inverters) % 2)

if len(chained) != flops:
    sys.exit("%d of %d scan flops are on no chain" % (flops - len(chained), flops))
EOF

echo "chain  flops  inverters  buffers  scan_out"
PLUSARGS=""
while read chain length inverters buffers invert; do
  printf '%5s  %5s  %9s  %7s  %s\n' $chain $length $inverters $buffers $([ $invert = 1 ] && echo inverted || echo true)
  PLUSARGS="$PLUSARGS +length$chain=$length +invert$chain=$invert"
done < "$BUILD_DIR/chains.txt"

# cell models for the three threshold flavours
# The kit ships models of the R cells only, so the L and SL cells get renamed copies. Each kit file repeats
# the same primitives, which are kept once.
python3 - "$CELLS" > "$BUILD_DIR/cells.v" <<'EOF'
import glob
import re
import sys

primitives = {}
modules = []
for path in sorted(glob.glob(sys.argv[1] + "/asap7sc7p5t_*.v")):
    text = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)

print("`timescale 1ns/10ps")
print("\n".join(primitives.values()))
for flavour in ("R", "L", "SL"):
    for module in modules:
        print(re.sub(r"^(module\s+\w+_ASAP7_75t)_R\b", r"\1_" + flavour, module))
    for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
        print("module %s_ASAP7_75t_%s;\nendmodule" % (cell, flavour))
EOF

printf '%s\n' "$BUILD_DIR/cells.v" rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v \
  "$NETLIST" tb/tru_lane_scan_tb.sv > "$BUILD_DIR/files.f"

# shift
status=0
"$SIM" sim -f "$BUILD_DIR/files.f" --top tru_lane_scan_tb --timescale 1ns/1ps -nospecify \
  --threads "$THREADS" --build-threads "$THREADS" --cache "$BUILD_DIR/cache" --seed "$SEED" \
  $PLUSARGS > "$BUILD_DIR/sim.log" 2>&1 || status=$?

# The kit's specify blocks draw warnings, which are left out of the verdict.
grep -v 'warning: ' "$BUILD_DIR/sim.log" > "$BUILD_DIR/bench.log" || true
cat "$BUILD_DIR/bench.log"
if [ $status -eq 0 ] && tail -1 "$BUILD_DIR/bench.log" | grep -qx 'BENCH PASS' &&
   ! grep -q 'BENCH FAIL' "$BUILD_DIR/bench.log"; then
  echo "scan flush: pass"
else
  echo "scan flush: FAIL (exit $status, log in $BUILD_DIR/sim.log)"
  exit 1
fi
