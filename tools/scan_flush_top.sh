#!/bin/sh
# Scan flush of the top netlist with the lane netlist in every lane: tools/scan_flush_top.sh TOP LANE [TOP_REFERENCE]
set -e

TOP_NETLIST=${1:-build/top/6_final.v}
LANE_NETLIST=${2:-build/lane/6_final.v}
REFERENCE=${3:-$TOP_NETLIST}
BUILD_DIR=${BUILD_DIR:-build/scan_top}
SIM=${SIM:-poppy}
THREADS=${THREADS:-4}
SEED=${SEED:-1}
CELLS=${CELLS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}

mkdir -p "$BUILD_DIR"

# chains from scan_out back to scan_in, through the top and into the lanes
# Chains are traced in REFERENCE, so a broken copy of the netlist can be shifted against the chains of the
# intact one.
python3 - "$REFERENCE" "$LANE_NETLIST" > "$BUILD_DIR/chains.txt" <<'EOF'
import re
import sys

CHAINS = 36
LANE_CHAINS = 4
OUTPUTS = ("Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK")


class Module:
    def __init__(self, path):
        text = open(path).read()
        header = text.index(");", text.index("module "))
        self.name = re.match(r"\s*module\s+(\w+)", text).group(1)
        body = text[header + 2:]
        self.ports = {}
        for direction, msb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?([^;]+);", body, re.M):
            for port in names.split(","):
                self.ports[port.strip()] = (direction, int(msb) + 1 if msb else 1)
        self.instances = []
        instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        pin = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}]*?)\s*\)")
        for cell, name, pins in instance.findall(body):
            if cell in ("wire", "input", "output", "assign"):
                continue
            connections = {p: n.strip() for p, n in pin.findall(pins)}
            self.instances.append((cell, name.strip(), connections))

    def inputs(self):
        bits = set()
        for port, (direction, width) in self.ports.items():
            if direction == "input":
                bits.update([port] if width == 1 else ["%s[%d]" % (port, i) for i in range(width)])
        return bits


def bits(connection, width):
    if width == 1:
        return [connection]
    if connection.startswith("{"):
        nets = [n.strip() for n in connection[1:-1].split(",")]
        if len(nets) != width:
            sys.exit("a concatenation of %d nets on a port of %d bits" % (len(nets), width))
        return nets[::-1]
    return ["%s[%d]" % (connection, i) for i in range(width)]


top = Module(sys.argv[1])
lane = Module(sys.argv[2])

# drivers of each module
# A net driven by a lane output maps to the lane instance and the pin bit.
def drivers(module):
    driver = {}
    for cell, name, connections in module.instances:
        if cell == lane.name:
            for port, (direction, width) in lane.ports.items():
                if direction == "output" and port in connections:
                    for i, net in enumerate(bits(connections[port], width)):
                        driver[net] = (cell, name, "%s[%d]" % (port, i) if width > 1 else port)
            continue
        for output in OUTPUTS:
            if output in connections:
                driver[connections[output]] = (cell, name, connections)
    return driver


top_driver = drivers(top)
lane_driver = drivers(lane)
top_inputs = top.inputs()
lane_inputs = lane.inputs()
lane_pins = {}
for cell, name, connections in top.instances:
    if cell == lane.name:
        lane_pins[name] = {}
        for port, (direction, width) in lane.ports.items():
            if direction == "input" and port in connections:
                for i, net in enumerate(bits(connections[port], width)):
                    lane_pins[name]["%s[%d]" % (port, i) if width > 1 else port] = net

top_flops = [name for cell, name, _ in top.instances if cell.startswith("SDF")]
lane_flops = [name for cell, name, _ in lane.instances if cell.startswith("SDF")]
plain_flops = [name for cell, name, _ in top.instances if cell.startswith(("DFF", "DHL", "DLL"))]
lane_plain = [name for cell, name, _ in lane.instances if cell.startswith(("DFF", "DHL", "DLL"))]
if len(lane_pins) != 8:
    sys.exit("%d instances of %s in %s, expected 8" % (len(lane_pins), lane.name, top.name))


def fail(where, message):
    sys.exit("%s: %s" % (where, message))


# one stretch of a chain inside one module, from an output net back to an input
# Returns the flops, the inverters, the buffers, the input port reached and the lane segments passed.
def walk(where, driver, inputs, net, stop):
    flops = []
    inverters = buffers = 0
    segments = []
    seen = set()
    while net != stop:
        if net in seen:
            fail(where, "loop through net %s" % net)
        seen.add(net)
        if net in inputs:
            fail(where, "reaches input %s instead of %s" % (net, stop))
        if net not in driver:
            fail(where, "net %s has no driver that a chain can pass" % net)
        cell, name, connections = driver[net]
        if cell == lane.name:
            if not connections.startswith("scan_out["):
                fail(where, "reaches %s pin %s" % (name, connections))
            k = int(connections[9:-1])
            segments.append((name, k))
            net = lane_pins[name].get("scan_in[%d]" % k)
            if net is None:
                fail(where, "%s pin scan_in[%d] is unconnected" % (name, k))
        elif cell.startswith("SDF"):
            flops.append(name)
            net = connections.get("SI")
        elif cell.startswith(("INV", "CKINV")):
            inverters += 1
            net = connections.get("A")
        elif cell.startswith(("BUF", "HB")):
            buffers += 1
            net = connections.get("A")
        else:
            fail(where, "%s (%s) between flops" % (name, cell))
        if net is None:
            fail(where, "%s (%s) has its chain input unconnected" % (name, cell))
    return flops, inverters, buffers, segments


# root of a clock or enable net through buffers and inverters, with its inversions
def root(where, driver, inputs, net, memo):
    path = []
    while net not in memo:
        if net in [step[0] for step in path]:
            fail(where, "loop through net %s" % net)
        if net in inputs:
            memo[net] = (net, 0)
            break
        if net not in driver or driver[net][0] == lane.name:
            fail(where, "net %s has no buffer or inverter driver" % net)
        cell, name, connections = driver[net]
        if cell.startswith(("INV", "CKINV")):
            step = 1
        elif cell.startswith(("BUF", "HB")):
            step = 0
        else:
            fail(where, "net %s is driven by %s (%s)" % (net, name, cell))
        path.append((net, step))
        net = connections.get("A")
    port, parity = memo[net]
    for net, step in reversed(path):
        parity ^= step
        memo[net] = (port, parity)
    return memo[net]


lane_traces = {}
for k in range(LANE_CHAINS):
    lane_traces[k] = walk("%s chain %d" % (lane.name, k), lane_driver, lane_inputs, "scan_out[%d]" % k, "scan_in[%d]" % k)
    if lane_traces[k][3]:
        fail("%s chain %d" % (lane.name, k), "passes another partition")

# clock and enable of every flop, as a top port and an inversion count
top_memo = {}
lane_memo = {}
top_connections = {name: connections for cell, name, connections in top.instances}
lane_connections = {name: connections for cell, name, connections in lane.instances}


def pin_root(hierarchy, flop, pin, port_in_lane):
    if hierarchy:
        net = lane_connections[flop].get(pin)
        if net is None:
            fail("%s/%s" % (hierarchy, flop), "%s unconnected" % pin)
        port, parity = root("%s %s of %s" % (lane.name, pin, flop), lane_driver, lane_inputs, net, lane_memo)
        if port != port_in_lane:
            fail("%s/%s" % (hierarchy, flop), "%s comes from lane input %s" % (pin, port))
        if port not in lane_pins[hierarchy]:
            fail(hierarchy, "pin %s unconnected" % port)
        top_port, top_parity = root("%s pin %s" % (hierarchy, port), top_driver, top_inputs,
                                    lane_pins[hierarchy][port], top_memo)
        return top_port, parity ^ top_parity
    net = top_connections[flop].get(pin)
    if net is None:
        fail(flop, "%s unconnected" % pin)
    return root("%s of %s" % (pin, flop), top_driver, top_inputs, net, top_memo)


chained = set()
for chain in range(CHAINS):
    where = "chain %d" % chain
    flops, inverters, buffers, segments = walk(where, top_driver, top_inputs, "scan_out[%d]" % chain, "scan_in[%d]" % chain)
    members = [("", flop) for flop in flops]
    for name, k in segments:
        lane_members, lane_inverters, lane_buffers, _ = lane_traces[k]
        members += [(name, flop) for flop in lane_members]
        inverters += lane_inverters
        buffers += lane_buffers

    # Chains 0 to 31 each pass exactly one lane chain, as the top stitches them.
    expected = [("u_lane%d" % (chain // LANE_CHAINS), chain % LANE_CHAINS)] if chain < 8 * LANE_CHAINS else []
    if segments != expected:
        fail(where, "passes %s, expected %s" % (segments or "no lane", expected or "no lane"))

    clocks = set()
    for hierarchy, flop in members:
        if (hierarchy, flop) in chained:
            fail(where, "flop %s/%s is on a chain already" % (hierarchy or top.name, flop))
        chained.add((hierarchy, flop))
        clock, parity = pin_root(hierarchy, flop, "CLK", "clk")
        if parity:
            fail(where, "flop %s/%s is clocked through an odd number of inverters" % (hierarchy or top.name, flop))
        clocks.add(clock)
        enable, parity = pin_root(hierarchy, flop, "SE", "scan_en")
        if enable != "scan_en" or parity:
            fail(where, "flop %s/%s takes SE from %s%s" % (hierarchy or top.name, flop, "inverted " if parity else "", enable))

    # The shift constraints count chain 35 from pclk and every other chain from clk.
    expected_clock = "pclk" if chain == CHAINS - 1 else "clk"
    if clocks != {expected_clock}:
        fail(where, "clocked by %s, expected %s alone" % (" and ".join(sorted(clocks)), expected_clock))

    lanes = ",".join("%s.%d" % segment for segment in segments) or "-"
    print(chain, len(members), inverters, buffers, (len(members) + inverters) % 2, expected_clock, lanes)

total = len(top_flops) + len(lane_pins) * len(lane_flops)
if len(chained) != total:
    missing = [flop for flop in top_flops if ("", flop) not in chained]
    missing += ["%s/%s" % (name, flop) for name in sorted(lane_pins) for flop in lane_flops if (name, flop) not in chained]
    sys.exit("%d of %d scan flops are on no chain, first %s" % (total - len(chained), total, " ".join(missing[:5])))
print("flops", len(top_flops), len(lane_flops), len(lane_pins), total, len(plain_flops), len(lane_plain))
EOF

echo "chain  flops  inverters  buffers  scan_out  clock  lane chain"
PLUSARGS=""
while read chain length inverters buffers invert clock lanes; do
  if [ "$chain" = flops ]; then
    echo "scan flops: $length in the top, $inverters in each of $buffers lanes, $invert in all"
    echo "flops and latches off the chains, clock gates aside: $clock in the top, $lanes in each lane"
    continue
  fi
  printf '%5s  %5s  %9s  %7s  %-8s  %-5s  %s\n' $chain $length $inverters $buffers \
    $([ $invert = 1 ] && echo inverted || echo true) $clock $lanes
  PLUSARGS="$PLUSARGS +length$chain=$length +invert$chain=$invert +pclk$chain=$([ $clock = pclk ] && echo 1 || echo 0)"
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
  "$LANE_NETLIST" "$TOP_NETLIST" tb/tru_scan_tb.sv > "$BUILD_DIR/files.f"

# shift
status=0
"$SIM" sim -f "$BUILD_DIR/files.f" --top tru_scan_tb --timescale 1ns/1ps -nospecify \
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
