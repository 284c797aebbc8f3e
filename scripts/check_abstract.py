#!/usr/bin/env python3
# Block abstract of tru against its final layout, netlist, pin sides and bump sites
import argparse
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

# The top routes signals up to M7 and keeps M8 and M9 for power (specification, section Targets).
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Layers that the specification, section Pin sides, names for a group of ports
GROUP_LAYERS = [("rid_*", {"M4", "M6"}), ("tup_*", {"M4", "M6"}), ("mrsp_*", {"M5", "M7"}), ("clk", {"M7"})]

# The APB ports, which the pin side table names as one interface
APB_PORTS = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]

# Return channel c's pins, which lie under lane c
COLUMN_WIDTH = {"mrsp_data": 512, "mrsp_tag": 7, "mrsp_valid": 1, "mrsp_credit": 1}

LANES = 8


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, misses, detail):
        if misses:
            shown = "; ".join(misses[:6]) + (f"; and {len(misses) - 6} more" if len(misses) > 6 else "")
            print(f"FAIL {name} ({detail}): {len(misses)} wrong: {shown}")
            self.failed += 1
        else:
            print(f"PASS {name}: {detail}")
            self.passed += 1

    def finish(self):
        print(f"abstract check: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing input {path}")
    return path.read_text(errors="replace")


def to_dbu(value, units):
    return int(round(float(value) * units))


def inside(rect, outline):
    return rect[0] >= outline[0] and rect[1] >= outline[1] and rect[2] <= outline[2] and rect[3] <= outline[3]


# LEF

def read_technology(path):
    text = read_text(path)
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        layers[name] = (kind.group(1) if kind else "", direction.group(1) if direction else "")
    if not layers:
        raise CheckError(f"{path}: no layers")
    antenna = len(re.findall(r"^\s*ANTENNA\w*", text, re.M))
    return layers, antenna


class Abstract:
    def __init__(self, path, macro):
        text = read_text(path)
        units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
        self.units = int(units.group(1)) if units else 1000
        match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
        if not match:
            raise CheckError(f"{path}: no macro {macro}")
        self.path = path
        self.tokens = re.sub(r"#[^\n]*", "", match.group(1)).split()
        self.at = 0
        self.size = None
        self.origin = (0, 0)
        self.kind = None
        self.pins = {}
        self.obstructions = {}
        self.antenna = 0
        while self.at < len(self.tokens):
            keyword = self.take()
            if keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise CheckError(f"{path}: SIZE not understood")
                self.size = (to_dbu(words[0], self.units), to_dbu(words[2], self.units))
            elif keyword == "ORIGIN":
                words = self.statement()
                self.origin = (to_dbu(words[0], self.units), to_dbu(words[1], self.units))
            elif keyword == "CLASS":
                self.kind = " ".join(self.statement())
            elif keyword in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                self.statement()
            elif keyword == "PIN":
                self.read_pin(self.take())
            elif keyword == "OBS":
                for layer, rect in self.read_shapes("OBS"):
                    self.obstructions.setdefault(layer, []).append(rect)
            else:
                raise CheckError(f"{path}: {keyword} not understood in macro {macro}")
        if self.size is None:
            raise CheckError(f"{path}: macro {macro} has no SIZE")

    def take(self):
        if self.at >= len(self.tokens):
            raise CheckError(f"{self.path}: macro ends early")
        self.at += 1
        return self.tokens[self.at - 1]

    def statement(self):
        words = []
        while (word := self.take()) != ";":
            words.append(word)
        return words

    def read_pin(self, name):
        pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
        while True:
            keyword = self.take()
            if keyword == "END":
                if self.take() != name:
                    raise CheckError(f"{self.path}: pin {name} ends on another name")
                break
            if keyword == "DIRECTION":
                pin["direction"] = self.statement()[0]
            elif keyword == "USE":
                pin["use"] = self.statement()[0]
            elif keyword == "PORT":
                pin["shapes"] += self.read_shapes(f"pin {name}")
            elif keyword.startswith("ANTENNA"):
                self.antenna += 1
                self.statement()
            elif keyword in ("SHAPE", "MUSTJOIN", "PROPERTY", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                self.statement()
            else:
                raise CheckError(f"{self.path}: pin {name}: {keyword} not understood")
        self.pins[name] = pin

    def read_shapes(self, owner):
        shapes = []
        layer = None
        while True:
            keyword = self.take()
            if keyword == "END":
                return shapes
            if keyword == "LAYER":
                layer = self.statement()[0]
            elif keyword == "CLASS":
                self.statement()
            elif keyword == "RECT":
                words = self.statement()
                if words and words[0] == "MASK":
                    words = words[2:]
                if len(words) != 4 or layer is None:
                    raise CheckError(f"{self.path}: {owner}: RECT {' '.join(words)} not understood")
                x1, y1, x2, y2 = (to_dbu(word, self.units) for word in words)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                raise CheckError(f"{self.path}: {owner}: {keyword} not understood")


# DEF: die, pins and lane placements of the final layout

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Layout:
    def __init__(self, path, lane_size):
        text = read_text(path)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
        if not units or not die or not pins:
            raise CheckError(f"{path}: no UNITS, rectangular DIEAREA or PINS section")
        self.units = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        self.pins = {}
        for statement in pins.group(2).split(";"):
            if statement.strip():
                self.read_pin(statement, path)
        if len(self.pins) != int(pins.group(1)):
            raise CheckError(f"{path}: PINS says {pins.group(1)}, read {len(self.pins)}")

        self.lanes = []
        for match in re.finditer(r"^\s*-\s+(\S+)\s+tru_lane\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 text, re.M):
            name, x, y, orientation = match.groups()
            width, height = lane_size if orientation in ("N", "S", "FN", "FS") else lane_size[::-1]
            self.lanes.append((int(x), int(y), int(x) + width, int(y) + height, name))
        self.lanes.sort()
        if len(self.lanes) != LANES:
            raise CheckError(f"{path}: expected {LANES} placed tru_lane instances, found {len(self.lanes)}")

    def read_pin(self, statement, path):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-":
            raise CheckError(f"{path}: pin not understood: {statement.strip()[:80]}")
        name = words[1]
        ports = [[]]
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise CheckError(f"{path}: pin {name}: not understood near {word}")
            keyword = words[index + 1]
            if keyword == "PORT":
                if ports[-1]:
                    ports.append([])
                index += 2
            elif keyword == "LAYER":
                numbers = [words[index + 4], words[index + 5], words[index + 8], words[index + 9]]
                if words[index + 3] != "(" or words[index + 7] != "(":
                    raise CheckError(f"{path}: pin {name}: layer shape not understood")
                ports[-1].append(("shape", words[index + 2], tuple(int(value) for value in numbers)))
                index += 11
            elif keyword in ("FIXED", "PLACED", "COVER"):
                ports[-1].append(("place", int(words[index + 3]), int(words[index + 4]), words[index + 6]))
                index += 7
            elif keyword in ("NET", "DIRECTION", "USE"):
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            else:
                raise CheckError(f"{path}: pin {name}: keyword {keyword} not understood")
        shapes = []
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if len(places) != 1:
                raise CheckError(f"{path}: pin {name} has a port without one placement")
            _, px, py, orientation = places[0]
            turn = ORIENTATIONS.get(orientation)
            if turn is None:
                raise CheckError(f"{path}: pin {name}: orientation {orientation} not understood")
            for item in port:
                if item[0] != "shape":
                    continue
                x1, y1, x2, y2 = item[2]
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = [px + x for x, _ in corners]
                ys = [py + y for _, y in corners]
                shapes.append((item[1], (min(xs), min(ys), max(xs), max(ys))))
        self.pins[name] = shapes


# Netlist ports of the top module

def read_ports(path, module):
    text = read_text(path)
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                   match.group(2), re.M):
        direction, high, low, names = declaration.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                ports[name] = direction.upper()
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
    if not ports:
        raise CheckError(f"{path}: module {module} declares no ports")
    return ports


# Specification, section Pin sides: edge, port patterns and count of each row

def read_pin_sides(path):
    text = read_text(path)
    section = re.search(r"^Pin sides\n-+\n(.*?)(?=^\S[^\n]*\n[=\-~^]{3,}\n)", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no section Pin sides")
    rows = re.findall(r"^\s*\*\s+-\s+(\w+)\s*\n\s+-\s+(.*?)\n\s+-\s+(.*?)\n", section.group(1), re.M)
    edges = {}
    for edge, ports, count in rows:
        if edge == "Edge":
            continue
        patterns = re.findall(r"``([^`]+)``", ports)
        if re.search(r"\bAPB\b", ports):
            patterns += APB_PORTS
        numbers = re.findall(r"\d[\d,]*", count)
        if not patterns or not numbers:
            raise CheckError(f"{path}: pin side row {edge} not understood")
        edges[edge.lower()] = (patterns, int(numbers[-1].replace(",", "")))
    if set(edges) != {"north", "south", "east", "west"}:
        raise CheckError(f"{path}: pin side table gives edges {sorted(edges)}")
    return edges


def matches(port, pattern):
    base = port.split("[")[0]
    return fnmatchcase(base, pattern) or fnmatchcase(port, pattern)


# Bump sites: a list file, or the pitch, offset and origin that the integration notes state

def read_bump_list(path, units):
    sites = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3 or words[0] not in SUPPLIES:
            raise CheckError(f"{path}:{number}: bump site not understood: {line}")
        sites.append((words[0], to_dbu(words[1], units), to_dbu(words[2], units)))
    if not sites:
        raise CheckError(f"{path}: no bump sites")
    return sites


def bump_lattice(notes, origin, die, units):
    text = read_text(notes)
    power = re.search(r"^Power\n=+\n(.*?)(?=^\S[^\n]*\n={3,}\n)", text, re.S | re.M)
    if not power:
        raise CheckError(f"{notes}: no section Power")
    body = " ".join(power.group(1).split())
    pitch = re.search(r"at an? ([\d.]+) um pitch", body)
    offset = re.search(r"VDD sites offset from the VSS sites by ([\d.]+) um along the long side", body)
    if not pitch or not offset:
        raise CheckError(f"{notes}: section Power gives no bump pitch or VDD offset")
    if origin is None:
        stated = re.search(r"first VSS (?:bump )?site (?:is |lies )?at \(?([\d.]+)(?: um)?, ([\d.]+) um\)?", body)
        if not stated:
            raise CheckError(f"{notes}: section Power gives no origin of the bump sites, and none was given")
        origin = (float(stated.group(1)), float(stated.group(2)))
    pitch = to_dbu(pitch.group(1), units)
    offset = to_dbu(offset.group(1), units)
    x0, y0 = to_dbu(origin[0], units), to_dbu(origin[1], units)
    # The long side is the south edge, so the VDD sites sit east of the VSS sites.
    if die[2] - die[0] < die[3] - die[1]:
        raise CheckError("the outline's long side is not horizontal")
    sites = []
    for net, start in (("VSS", x0), ("VDD", x0 + offset)):
        x = start - ((start - die[0]) // pitch) * pitch
        while x <= die[2]:
            y = y0 - ((y0 - die[1]) // pitch) * pitch
            while y <= die[3]:
                sites.append((net, x, y))
                y += pitch
            x += pitch
    return sites


# Coverage of an outline by rectangles, on the grid of their edges

def covers(rects, outline):
    xs = sorted({outline[0], outline[2]} | {min(max(r[0], outline[0]), outline[2]) for r in rects}
                | {min(max(r[2], outline[0]), outline[2]) for r in rects})
    ys = sorted({outline[1], outline[3]} | {min(max(r[1], outline[1]), outline[3]) for r in rects}
                | {min(max(r[3], outline[1]), outline[3]) for r in rects})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not any(r[0] <= x1 and r[2] >= x2 and r[1] <= y1 and r[3] >= y2 for r in rects):
                return False
    return True


def um(value, units):
    return f"{value / units:g}"


def check(args):
    report = Report()
    layers, kit_antenna = read_technology(args.tech_lef)
    abstract = Abstract(args.lef, args.macro)
    lane = Abstract(args.lane_lef, "tru_lane")
    layout = Layout(args.def_file, lane.size)
    ports = read_ports(args.netlist, args.macro)
    sides = read_pin_sides(args.spec)
    if abstract.units != layout.units:
        raise CheckError(f"the abstract has {abstract.units} units a micron, the layout {layout.units}")
    units = layout.units
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    outline = (0, 0, width, height)

    # Outline
    misses = []
    if die[:2] != (0, 0):
        misses.append(f"die of the layout starts at ({um(die[0], units)}, {um(die[1], units)})")
    if abstract.size != (width, height):
        misses.append(f"SIZE {um(abstract.size[0], units)} x {um(abstract.size[1], units)} against the die's "
                      f"{um(width, units)} x {um(height, units)}")
    if abstract.origin != (0, 0):
        misses.append("ORIGIN is not 0 0")
    if abstract.kind != "BLOCK":
        misses.append(f"CLASS {abstract.kind}")
    report.check("outline", misses, f"{um(width, units)} x {um(height, units)} um, CLASS BLOCK, as the final DEF's die")

    # Ports against pins
    signal_pins = {name: pin for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    misses = [f"{name} has no pin" for name in sorted(set(ports) - set(signal_pins))]
    misses += [f"pin {name} is no port of the netlist" for name in sorted(set(signal_pins) - set(ports))]
    misses += [f"{name} is {signal_pins[name]['direction']} in the abstract, {ports[name]} in the netlist"
               for name in sorted(set(ports) & set(signal_pins)) if signal_pins[name]["direction"] != ports[name]]
    misses += [f"{name} has no shape" for name, pin in signal_pins.items() if not pin["shapes"]]
    report.check("ports", misses, f"{len(ports)} ports of the netlist, each a pin of its direction")

    # Pins against the layout
    misses = []
    for name, pin in sorted(abstract.pins.items()):
        if name not in layout.pins:
            misses.append(f"{name} is no pin of the layout")
            continue
        drawn = layout.pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            drawn = [shape for shape in drawn if shape[0] == SUPPLY_LAYER]
        if sorted(pin["shapes"]) != sorted(drawn):
            misses.append(f"{name}: shapes differ from the layout's")
    report.check("shapes", misses, f"every pin shape of the abstract is the final DEF's, {len(abstract.pins)} pins")

    # Outline holds every shape, signal pins listed first
    ordered = sorted(abstract.pins.items(), key=lambda item: (item[1]["use"] in ("POWER", "GROUND"), item[0]))
    misses = [f"{name} {layer} ({um(rect[0], units)}, {um(rect[1], units)}) ({um(rect[2], units)}, {um(rect[3], units)})"
              for name, pin in ordered for layer, rect in pin["shapes"] if not inside(rect, outline)]
    report.check("inside", misses, "every pin shape lies inside the outline")

    # Sides and layers
    edge_of = {}
    misses = []
    counts = dict.fromkeys(sides, 0)
    for name in sorted(set(ports) & set(signal_pins)):
        rows = [edge for edge, (patterns, _) in sides.items() if any(matches(name, pattern) for pattern in patterns)]
        if len(rows) != 1:
            misses.append(f"{name} is in {len(rows)} rows of the pin side table")
            continue
        wanted = rows[0]
        for layer, rect in signal_pins[name]["shapes"]:
            touched = [edge for edge, hit in (("west", rect[0] == 0), ("east", rect[2] == width),
                                              ("south", rect[1] == 0), ("north", rect[3] == height)) if hit]
            if touched != [wanted]:
                misses.append(f"{name} on {layer} meets {'/'.join(touched) or 'no edge'}, the table says {wanted}")
            allowed = next((group for pattern, group in GROUP_LAYERS if matches(name, pattern)), None)
            if allowed is None:
                crossing = "VERTICAL" if wanted in ("north", "south") else "HORIZONTAL"
                level = int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0
                if layers.get(layer, ("", ""))[1] != crossing or level > TOP_SIGNAL_LAYER:
                    misses.append(f"{name} on {layer}, which does not cross the {wanted} edge at M{TOP_SIGNAL_LAYER} or below")
            elif layer not in allowed:
                misses.append(f"{name} on {layer}, the specification gives {'/'.join(sorted(allowed))}")
        edge_of[name] = wanted
        counts[wanted] += 1
    for edge, (_, count) in sides.items():
        if counts[edge] != count:
            misses.append(f"{counts[edge]} pins on the {edge} edge, the table gives {count}")
    report.check("sides", misses, ", ".join(f"{edge} {counts[edge]}" for edge in sides) + " pins on their edges and layers")

    # Places along the edges
    misses = []
    middle = (layout.lanes[LANES // 2 - 1][2], layout.lanes[LANES // 2][0])
    for name in sorted(edge_of):
        base = name.split("[")[0]
        bit = int(re.search(r"\[(\d+)\]$", name).group(1)) if "[" in name else 0
        for layer, rect in signal_pins[name]["shapes"]:
            if base in COLUMN_WIDTH:
                lane_box = layout.lanes[bit // COLUMN_WIDTH[base]]
                if rect[0] < lane_box[0] or rect[2] > lane_box[2]:
                    misses.append(f"{name} at x {um(rect[0], units)} is not under {lane_box[4]}")
            elif base.startswith("mreq_") or base == "clk":
                if rect[0] < middle[0] or rect[2] > middle[1]:
                    misses.append(f"{name} at x {um(rect[0], units)} is not between lanes {LANES // 2 - 1} and {LANES // 2}")
            elif base.startswith(("rid_", "tup_")):
                if rect[1] < height // 2:
                    misses.append(f"{name} at y {um(rect[1], units)} is not in the north half of its edge")
    report.check("places", misses, f"return pins under their lanes, request pins and clk between lanes "
                                   f"{LANES // 2 - 1} and {LANES // 2}, row-ID and tuple pins in the north half")

    # Obstructions
    metals = sorted((name for name, (kind, _) in layers.items() if kind == "ROUTING" and re.fullmatch(r"M\d+", name)),
                    key=lambda name: int(name[1:]))
    below = [name for name in metals if int(name[1:]) < int(SUPPLY_LAYER[1:])]
    misses = [f"{layer} is not blocked over the outline" for layer in below
              if not covers(abstract.obstructions.get(layer, []), outline)]
    report.check("obstructions", misses, f"{below[0]} to {below[-1]} blocked over the whole outline")

    # Supply pins
    misses = []
    for name, use in SUPPLIES.items():
        pin = abstract.pins.get(name)
        if pin is None or pin["use"] != use:
            misses.append(f"no {use} pin {name}")
            continue
        stray = sorted({layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER})
        if stray or not pin["shapes"]:
            misses.append(f"{name} has shapes on {', '.join(stray) or 'no layer'}")
    report.check("supplies", misses, f"VDD and VSS on {SUPPLY_LAYER} only, "
                                     f"{sum(len(abstract.pins.get(name, {'shapes': []})['shapes']) for name in SUPPLIES)} shapes")

    # Bump sites
    misses = []
    try:
        if args.bumps:
            sites = read_bump_list(args.bumps, units)
            source = args.bumps
        else:
            origin = tuple(float(value) for value in args.bump_origin.split(",")) if args.bump_origin else None
            sites = bump_lattice(args.notes, origin, die, units)
            source = "the integration notes' lattice"
    except CheckError as error:
        sites = []
        source = "no list or stated lattice"
        misses.append(f"cannot run: {error}")
    for net, x, y in sites:
        shapes = [rect for layer, rect in abstract.pins.get(net, {"shapes": []})["shapes"] if layer == SUPPLY_LAYER]
        if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in shapes):
            misses.append(f"{net} site ({um(x, units)}, {um(y, units)})")
    report.check("bumps", misses, f"bump sites from {source}, {len(sites)} of them, "
                                  f"each on an {SUPPLY_LAYER} pin shape of its net")

    # Antenna data
    misses = []
    if kit_antenna and not abstract.antenna:
        misses.append(f"the technology LEF has {kit_antenna} antenna statements and the abstract none")
    report.check("antenna", misses, "the kit's technology LEF gives no antenna rules, so the abstract has no antenna data"
                 if not kit_antenna else f"{abstract.antenna} antenna statements")
    return report.finish()


def main():
    parser = argparse.ArgumentParser(description="Block abstract against the final layout.")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--netlist", required=True, help="netlist of the block's top module")
    parser.add_argument("--lane-lef", required=True, help="abstract of the lane that the final DEF placed")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", default="tru")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--notes", default="doc/integration.rst")
    parser.add_argument("--bumps", help="bump sites, one a line: NET X Y in um")
    parser.add_argument("--bump-origin", help="X,Y in um of a VSS site, where the integration notes state none")
    args = parser.parse_args()
    try:
        return check(args)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL abstract: {error}")
        print("abstract check: 0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
