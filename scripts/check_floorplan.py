#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of the specification.

    check_floorplan.py lane build/lane/3_3_place.def
    check_floorplan.py top build/top/5_place.def

Prints one line per check and 'floorplan: N passed, N failed'; exits 1 if any check failed or could not run.
"""
import re
import sys
from pathlib import Path

# targets, from the specification's sections on floorplan, layers and scan
UTILIZATION_PCT = 63.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX_UM = 12.0
TOP_LAYER = {"lane": "M5", "top": "M7"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# Lanes stand R0 in the top. A register file may be mirrored about its vertical axis (MY, DEF FN) so that its
# pins face a channel, but never turned upside down, which would put its supply pins out of step with the rows.
ORIENTATIONS = {"lane": {"N", "FN"}, "top": {"N"}}
SUPPLY_LAYER = {"lane": "M5", "top": "M9"}
SCAN_CHAINS = {"lane": 4, "top": 36}
FILL_OR_DECAP = re.compile(r"^(FILLER|DECAP|FILLERxp)", re.I)
TAP = re.compile(r"^TAPCELL", re.I)
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "CLK_O", "GCLK"}
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)", re.I)

# Pin sides: the first matching pattern gives the edge.
PIN_SIDES = {
    "lane": [
        (r"^rin_", "west"), (r"^rout_", "east"),
        (r"^mrsp_", "south"),
        (r".*", "north"),
    ],
    "top": [
        (r"^rid_", "west"), (r"^tup_", "east"),
        (r"^(mrsp_|mreq_)", "south"),
        (r".*", "north"),
    ],
}
# flops that stay off the chains: the three stages of each reset synchronizer, at the top only
OFF_CHAIN = re.compile(r"^u_reset\.u_(core|apb)_sync\.")
OFF_CHAIN_COUNT = {"lane": 0, "top": 6}


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
        self.die = (x0, y0, x1, y1)
        self.components = {}
        body = self._section(text, "COMPONENTS")
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            self.components[name.replace("\\", "")] = (master, place.groups() if place else None)
        self.pins = {}
        body = self._section(text, "PINS")
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not match:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            self.pins[match.group(1).replace("\\", "")] = (
                layer.group(1) if layer else None,
                (int(place.group(2)), int(place.group(3))) if place else None,
                use.group(1) if use else "SIGNAL",
            )
        self.nets = {}
        body = self._section(text, "NETS")
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            self.nets[match.group(1).replace("\\", "")] = [(a.replace("\\", ""), b) for a, b in ends]

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"no {name} section")
        return match.group(1)


def lef_sizes(paths):
    sizes, classes, outputs = {}, {}, {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
                classes[match.group(1)] = kind.group(1) if kind else "CORE"
            outputs[match.group(1)] = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", match.group(2)))
    return sizes, classes, outputs


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def edge_of(design, point):
    x0, y0, x1, y1 = design.die
    x, y = point
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def layer_above(layer, limit):
    return LAYER_ORDER.index(layer) > LAYER_ORDER.index(limit)


def main(argv):
    if len(argv) < 3 or argv[1] not in ("lane", "top"):
        print(__doc__)
        return 2
    level, def_path = argv[1], argv[2]
    flow_dir = Path(argv[3]) if len(argv) > 3 else Path("flow") / level
    report = Report()
    try:
        design = Def(def_path)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL read: {def_path}: {error}")
        print("floorplan: 0 passed, 1 failed")
        return 1
    platform = Path("/opt/orfs/flow/platforms/asap7/lef")
    lefs = [platform / "asap7sc7p5t_28_R_1x_220121a.lef", platform / "asap7sc7p5t_28_L_1x_220121a.lef",
            platform / "asap7sc7p5t_28_SL_1x_220121a.lef", platform / "fakeregfile_128x64.lef",
            platform / "fakeregfile_64x64.lef"]
    lane_lef = Path("build/lane/abstract/tru_lane.lef")
    if level == "top":
        lefs.append(lane_lef)
    missing = [str(path) for path in lefs if not path.exists()]
    report.check("views", not missing, "all LEFs read" if not missing else f"missing {missing}")
    sizes, classes, outputs = lef_sizes([path for path in lefs if path.exists()])
    dbu = design.dbu
    x0, y0, x1, y1 = design.die
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu

    # placement and orientation
    unplaced = [name for name, (master, place) in design.components.items() if place is None]
    report.check("placed", not unplaced, f"{len(design.components)} instances, {len(unplaced)} unplaced")
    blocks = {name: (master, place) for name, (master, place) in design.components.items()
              if classes.get(master) == "BLOCK"}
    allowed = ORIENTATIONS[level]
    wrong = sorted(f"{name} {place[3]}" for name, (master, place) in blocks.items() if place and place[3] not in allowed)
    report.check("macro orientation", not wrong and blocks,
                 f"{len(blocks)} blocks, all in {sorted(allowed)}" if not wrong else f"not in {sorted(allowed)}: {wrong[:5]}")
    unknown = sorted({master for master, _ in design.components.values() if master not in sizes})
    report.check("masters", not unknown, "every master has a LEF size" if not unknown else f"unknown {unknown[:5]}")

    # keep-outs: no standard cell overlaps a block or its halo
    halo = 0.5 if level == "lane" else 0.0
    boxes = []
    for name, (master, place) in blocks.items():
        bw, bh = sizes[master]
        bx, by = int(place[1]) / dbu, int(place[2]) / dbu
        boxes.append((name, bx - halo, by - halo, bx + bw + halo, by + bh + halo))
    intruders = []
    for name, (master, place) in design.components.items():
        if place is None or master not in sizes or classes.get(master) == "BLOCK":
            continue
        cw, ch = sizes[master]
        cx, cy = int(place[1]) / dbu, int(place[2]) / dbu
        for block, bx0, by0, bx1, by1 in boxes:
            if cx < bx1 - 1e-6 and cx + cw > bx0 + 1e-6 and cy < by1 - 1e-6 and cy + ch > by0 + 1e-6:
                intruders.append(f"{name} in {block}")
                break
    report.check("keep-outs", not intruders, f"no cell within {halo} um of a block" if not intruders else f"{len(intruders)} cells, e.g. {intruders[:3]}")

    # utilization: cells with taps plus macros over the core (the lane is one core)
    if level == "lane":
        area = 0.0
        for name, (master, place) in design.components.items():
            if master in sizes and not FILL_OR_DECAP.match(master):
                area += sizes[master][0] * sizes[master][1]
        core = width * height
        rows = re.findall(r"^ROW", Path(def_path).read_text(), re.M)
        utilization = 100.0 * area / core
        report.check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                     f"{utilization:.1f}% of {core:.0f} um2 (target {UTILIZATION_PCT}% within {UTILIZATION_TOLERANCE} points, {len(rows)} rows)")

    # top: outline and channels
    if level == "top":
        report.check("outline", abs(width - 2 * height) < 0.01 and width > height,
                     f"{width:.3f} x {height:.3f} um, long side south")
        lanes = sorted((int(place[1]) / dbu, name) for name, (master, place) in blocks.items() if master == "tru_lane")
        lane_width = sizes.get("tru_lane", (0, 0))[0]
        report.check("lanes", len(lanes) == 8 and [name for _, name in lanes] == [f"u_lane{i}" for i in range(8)],
                     f"{len(lanes)} lanes, west to east: {[name for _, name in lanes]}")
        gaps = [round(lanes[i + 1][0] - lanes[i][0] - lane_width, 3) for i in range(len(lanes) - 1)]
        report.check("channels", gaps and max(gaps) <= CHANNEL_MAX_UM and min(gaps) >= 0,
                     f"channels {sorted(set(gaps))} um, limit {CHANNEL_MAX_UM}")

    # pins: side and layer
    wrong_side, wrong_layer, supply = [], [], []
    for name, (layer, point, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            supply.append(f"{name} {layer}")
            continue
        if point is None or layer is None:
            wrong_side.append(f"{name} unplaced")
            continue
        want = next(side for pattern, side in PIN_SIDES[level] if re.search(pattern, name))
        if edge_of(design, point) != want:
            wrong_side.append(f"{name} on {edge_of(design, point)}")
        if layer_above(layer, TOP_LAYER[level]):
            wrong_layer.append(f"{name} on {layer}")
    report.check("pin sides", not wrong_side and design.pins, f"{len(design.pins)} pins" if not wrong_side else f"{len(wrong_side)} wrong, e.g. {wrong_side[:4]}")
    want_supply = SUPPLY_LAYER[level]
    report.check("supply pins", supply and all(entry.endswith(" " + want_supply) for entry in supply),
                 f"{sorted(set(supply))}, want {want_supply}")
    report.check("pin layers", not wrong_layer, f"all at or below {TOP_LAYER[level]}" if not wrong_layer else f"{wrong_layer[:4]}")

    # routing layers in the flow's settings
    settings = []
    for script in sorted(flow_dir.glob("*.tcl")):
        for line in script.read_text().splitlines():
            match = re.search(r"set_routing_layers\b.*-signal\s+(\S+)-(\S+)", line)
            if match:
                settings.append((script.name, match.group(2)))
    too_high = [f"{script}: {top}" for script, top in settings if top not in LAYER_ORDER or layer_above(top, TOP_LAYER[level])]
    report.check("routing layers", settings and not too_high,
                 f"{len(settings)} settings, signal layers up to {TOP_LAYER[level]}" if settings and not too_high
                 else f"no set_routing_layers in {flow_dir}" if not settings else f"{too_high}")

    # scan chains: trace each scan_out back to its scan_in
    driver_of, pins_of_net = {}, {}
    for net, ends in design.nets.items():
        for inst, pin in ends:
            if inst == "PIN":
                continue
            master = design.components.get(inst, ("", None))[0]
            if pin in OUTPUT_PINS or pin in outputs.get(master, ()):
                driver_of[net] = (inst, pin)
            pins_of_net.setdefault((inst, pin), net)
    port_net = {}
    for net, ends in design.nets.items():
        for inst, pin in ends:
            if inst == "PIN":
                port_net[pin] = net
    scan_flops = {name for name, (master, _) in design.components.items() if master.startswith("SDF")}
    flops = {name for name, (master, _) in design.components.items() if re.match(r"^(DFF|DHL|DLL|ASYNC)", master)}
    plain_flops = {name for name in flops if not OFF_CHAIN.search(name)}
    kept_plain = len(flops) - len(plain_flops)
    if kept_plain != OFF_CHAIN_COUNT[level]:
        plain_flops.add(f"{kept_plain} reset synchronizer stages where {OFF_CHAIN_COUNT[level]} are expected")
    seen, broken = set(), []
    chains = SCAN_CHAINS[level]
    lengths = []
    segments = 0
    for index in range(chains):
        net = port_net.get(f"scan_out[{index}]")
        length, steps = 0, 0
        while net is not None and steps < 100000:
            steps += 1
            ends = design.nets.get(net, [])
            if any(inst == "PIN" and pin == f"scan_in[{index}]" for inst, pin in ends):
                break
            if net not in driver_of:
                broken.append(f"chain {index}: net {net} has no driver")
                net = None
                break
            inst, pin = driver_of[net]
            master = design.components[inst][0]
            if inst in scan_flops:
                if inst in seen:
                    broken.append(f"chain {index}: {inst} twice")
                    net = None
                    break
                seen.add(inst)
                length += 1
                net = pins_of_net.get((inst, "SI"))
            elif PASS_THROUGH.match(master):
                net = pins_of_net.get((inst, "A"))
            elif master == "tru_lane" and re.fullmatch(r"scan_out\[\d+\]", pin):
                # the lane's own chains are checked at its level
                segments += 1
                net = pins_of_net.get((inst, pin.replace("scan_out", "scan_in")))
            else:
                broken.append(f"chain {index}: stops at {inst} ({master})")
                net = None
                break
        else:
            if net is None and not broken:
                broken.append(f"chain {index}: no scan_out net")
        lengths.append(length)
    off = sorted(scan_flops - seen)
    report.check("scan chains", not broken and not off and not plain_flops,
                 f"{chains} chains, lengths {min(lengths)} to {max(lengths)}, {len(seen)} scan flops, {segments} lane segments" if not broken and not off and not plain_flops
                 else f"{broken[:3]} {len(off)} scan flops off chains, {len(plain_flops)} plain flops, e.g. {sorted(plain_flops)[:3]}")

    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
