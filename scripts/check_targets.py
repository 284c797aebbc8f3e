#!/usr/bin/env python3
# Targets of the specification that the sign-off command does not measure
import argparse
import heapq
import os
import re
import sys
from pathlib import Path

HOLD_LIMIT_PCT = 7.0
SLVT_LIMIT_PCT = 32.0
RETIRE_LIMIT_CYCLES = 8
LANES = 8

# Hold repair names every buffer it inserts hold<N>; no other step of either flow uses that prefix.
HOLD_NAME = re.compile(r"^hold\d+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
SEQUENTIAL_LIBS = ["asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
                   "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib"]
REGISTER_FILES = ["fakeregfile_128x64", "fakeregfile_64x64"]

# Scan pins are left out of the register graph because the retire path is a functional path, with scan_en low.
SCAN_PINS = {"SI", "SE"}


class CheckError(Exception):
    pass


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

    def finish(self, title):
        print(f"{title}: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


def platform_dir():
    path = os.environ.get("PLATFORM_DIR") or (
        os.environ.get("FLOW_HOME") and os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
    if not path or not Path(path).is_dir():
        raise CheckError("no ASAP7 platform: set PLATFORM_DIR or FLOW_HOME")
    return Path(path)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing input {path}")
    return path.read_text(errors="replace")


# LEF: size, class and pin directions of every macro

class Lef:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.pins = {}
        for path in paths:
            text = read_text(path)
            found = 0
            for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
                name, body = match.groups()
                size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                kind = re.search(r"\bCLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
                if not size or not kind:
                    raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
                self.size[name] = float(size.group(1)) * float(size.group(2))
                self.kind[name] = kind.group(1).split()
                pins = {}
                for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                    direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                    base = re.sub(r"\[\d+\]$", "", pin.group(1))
                    pins[base] = direction.group(1).lower() if direction else "input"
                self.pins[name] = pins
                found += 1
            if not found:
                raise CheckError(f"{path}: no MACRO read")

    def role(self, master):
        kind = self.kind[master]
        if kind[0] == "BLOCK":
            return "block"
        if kind[0] != "CORE":
            raise CheckError(f"master {master} of class {' '.join(kind)} is neither a block nor a core cell")
        if "SPACER" in kind:
            return "fill"
        if "WELLTAP" in kind:
            return "tap"
        return "logic"


def cell_lef(platform, extra):
    paths = [platform / "lef" / name for name in CELL_LEFS]
    paths += [platform / "lef" / f"{name}.lef" for name in REGISTER_FILES]
    return Lef(paths + [Path(path) for path in extra])


# DEF: the COMPONENTS section, read up to its end

def read_components(path, design):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing input {path}")
    declared = None
    name = None
    components = []
    pending = ""
    with path.open(errors="replace") as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS\b", line):
                break
            pending += line
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                if not statement.strip():
                    continue
                match = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^+]*)*)\s*", statement)
                if not match:
                    raise CheckError(f"{path}: component not understood: {statement.strip()[:80]}")
                components.append((match.group(1).replace("\\", ""), match.group(2)))
        else:
            raise CheckError(f"{path}: no END COMPONENTS")
    if name != design:
        raise CheckError(f"{path}: design {name}, expected {design}")
    if pending.strip():
        raise CheckError(f"{path}: component not understood: {pending.strip()[:80]}")
    if declared != len(components):
        raise CheckError(f"{path}: COMPONENTS {declared} declared, {len(components)} read")
    if not components:
        raise CheckError(f"{path}: no components")
    return components


class Level:
    """Cell counts and areas of one level, from its DEF."""

    def __init__(self, name, path, design, lef):
        self.name = name
        self.path = path
        self.hold_area = 0.0
        self.hold_count = 0
        self.hold_masters = {}
        self.area = {"logic": 0.0, "tap": 0.0, "fill": 0.0}
        self.count = {"logic": 0, "tap": 0, "fill": 0}
        self.slvt = {"logic": 0, "tap": 0, "fill": 0}
        self.blocks = {}
        unknown = set()
        odd = set()
        for instance, master in read_components(path, design):
            if master not in lef.kind:
                unknown.add(master)
                continue
            role = lef.role(master)
            if role == "block":
                self.blocks[master] = self.blocks.get(master, 0) + 1
                continue
            flavour = FLAVOUR.search(master)
            if not flavour:
                odd.add(master)
                continue
            self.area[role] += lef.size[master]
            self.count[role] += 1
            if flavour.group(1) == "SL":
                self.slvt[role] += 1
            if HOLD_NAME.match(instance):
                if role != "logic":
                    raise CheckError(f"{path}: {instance} is a {role} cell ({master})")
                self.hold_count += 1
                self.hold_area += lef.size[master]
                self.hold_masters[master] = self.hold_masters.get(master, 0) + 1
        if unknown:
            raise CheckError(f"{path}: masters without a LEF: {sorted(unknown)[:5]}")
        if odd:
            raise CheckError(f"{path}: standard cells of no known threshold flavour: {sorted(odd)[:5]}")
        if not self.count["logic"]:
            raise CheckError(f"{path}: no standard cells")


def read_levels(args):
    lef = cell_lef(platform_dir(), [args.lane_lef])
    lane = Level("lane", args.lane, "tru_lane", lef)
    top = Level("top", args.top, "tru", lef)
    copies = top.blocks.get("tru_lane", 0)
    if copies != LANES:
        raise CheckError(f"{args.top}: {copies} instances of tru_lane, expected {LANES}")
    return lane, top


def percent(part, whole):
    if whole <= 0:
        raise CheckError("empty count")
    return 100.0 * part / whole


# hold buffers

def check_hold(args):
    report = Report()
    lane, top = read_levels(args)
    print("cell area: standard cells less taps, fill and decap; register files and lanes are not counted")
    print("hold buffers: instances named hold<N>, inserted by hold repair")
    totals = {"hold": 0.0, "cells": 0.0, "taps": 0.0, "count": 0}
    for level, copies in ((lane, LANES), (top, 1)):
        share = percent(level.hold_area, level.area["logic"])
        with_taps = percent(level.hold_area, level.area["logic"] + level.area["tap"])
        common = sorted(level.hold_masters.items(), key=lambda item: -item[1])
        masters = ", ".join(f"{count} {master}" for master, count in common[:4])
        if len(common) > 4:
            masters += f" and {len(common) - 4} more masters"
        # A routed level without one hold<N> instance means that the naming has changed, not that hold is clean.
        if not level.hold_count:
            masters = "no instance named hold<N> found"
        report.check(f"hold {level.name}", share < HOLD_LIMIT_PCT and level.hold_count > 0,
                     f"{level.hold_count} buffers, {level.hold_area:.1f} of {level.area['logic']:.1f} um2 = "
                     f"{share:.2f}% (limit under {HOLD_LIMIT_PCT:g}%; {with_taps:.2f}% with taps) "
                     f"from {level.path}; {masters}")
        totals["hold"] += copies * level.hold_area
        totals["cells"] += copies * level.area["logic"]
        totals["taps"] += copies * level.area["tap"]
        totals["count"] += copies * level.hold_count
    share = percent(totals["hold"], totals["cells"])
    with_taps = percent(totals["hold"], totals["cells"] + totals["taps"])
    report.check("hold block", share < HOLD_LIMIT_PCT,
                 f"top and {LANES} lanes: {totals['count']} buffers, {totals['hold']:.1f} of "
                 f"{totals['cells']:.1f} um2 = {share:.2f}% (limit under {HOLD_LIMIT_PCT:g}%; {with_taps:.2f}% with taps)")
    return report.finish("hold")


# SLVT share

def check_slvt(args):
    report = Report()
    lane, top = read_levels(args)
    print("cells: counted once with fill, decap and taps left out and once with them in; the higher share is judged")
    totals = {"logic": [0, 0], "all": [0, 0]}
    for level, copies in ((lane, LANES), (top, 1)):
        logic = (level.slvt["logic"], level.count["logic"])
        every = (sum(level.slvt.values()), sum(level.count.values()))
        shares = (percent(*logic), percent(*every))
        report.check(f"slvt {level.name}", max(shares) <= SLVT_LIMIT_PCT,
                     f"{logic[0]} of {logic[1]} cells = {shares[0]:.2f}%, with fill and taps {every[0]} of "
                     f"{every[1]} = {shares[1]:.2f}% (limit {SLVT_LIMIT_PCT:g}%) from {level.path}")
        for key, (slvt, count) in (("logic", logic), ("all", every)):
            totals[key][0] += copies * slvt
            totals[key][1] += copies * count
    shares = (percent(*totals["logic"]), percent(*totals["all"]))
    report.check("slvt block", max(shares) <= SLVT_LIMIT_PCT,
                 f"top and {LANES} lanes: {totals['logic'][0]} of {totals['logic'][1]} cells = {shares[0]:.2f}%, "
                 f"with fill and taps {totals['all'][0]} of {totals['all'][1]} = {shares[1]:.2f}% "
                 f"(limit {SLVT_LIMIT_PCT:g}%)")
    return report.finish("slvt")


# Liberty: sequential cells, clock pins and the register files' arcs

def liberty_cells(text):
    starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield match.group(1), text[match.end():end]


def liberty_pins(body):
    starts = [match for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
        yield match.group(2), body[match.end():end]


def read_sequential(platform):
    cells = {}
    for name in SEQUENTIAL_LIBS:
        for cell, body in liberty_cells(read_text(platform / "lib" / "NLDM" / name)):
            if re.search(r"\b(ff|latch)\s*\(|clock_gating_integrated_cell", body):
                clocks = {pin for pin, text in liberty_pins(body) if re.search(r"\bclock\s*:\s*true", text)}
                latch = bool(re.search(r"\blatch\s*\(", body)) or "clock_gating_integrated_cell" in body
                cells[cell] = (clocks, latch)
    if not cells:
        raise CheckError("no sequential cell in the Liberty files")
    return cells


def read_register_file(platform, name):
    """Ports of a register file grouped by clock, each group with its cycles from input to output."""
    text = read_text(platform / "lib" / "NLDM" / f"{name}.lib")
    bodies = dict(liberty_cells(text))
    if name not in bodies:
        raise CheckError(f"{name}.lib has no cell {name}")
    clocks, inputs, outputs = set(), {}, {}
    for pin, body in liberty_pins(bodies[name]):
        base = re.sub(r"\[\d+\]$", "", pin)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if not direction:
            raise CheckError(f"{name}.lib: pin {pin} has no direction")
        arcs = re.findall(r"related_pin\s*:\s*\"?(\w+)\"?\s*;\s*timing_type\s*:\s*(\w+)", body)
        if re.search(r"\bclock\s*:\s*true", body):
            clocks.add(base)
        elif direction.group(1) == "input":
            inputs[base] = {clock for clock, kind in arcs if kind.startswith("setup_")}
        else:
            outputs[base] = arcs
    groups = {}
    for clock in clocks:
        group_in = {pin for pin, related in inputs.items() if clock in related}
        group_out = {pin for pin, arcs in outputs.items() if (clock, "rising_edge") in arcs or (clock, "falling_edge") in arcs}
        groups[clock] = (group_in, group_out)
    for pin, arcs in outputs.items():
        if not arcs or any(kind in ("combinational", "combinational_rise", "combinational_fall") for _, kind in arcs):
            raise CheckError(f"{name}.lib: output {pin} has a combinational or no arc, which this check does not model")
    # A clocked output is launched by the edge that captures the inputs of the same clock: one cycle.
    return {clock: (group_in, group_out, 1) for clock, (group_in, group_out) in groups.items()}


def model_cycles(path, source, sink):
    """Register stages from source to sink in a behavioural model, counted from its posedge blocks."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    edges = {}
    for block in re.split(r"\balways\b", text)[1:]:
        block = re.split(r"\b(endmodule|assign)\b", block)[0]
        if not re.match(r"\s*@\s*\(\s*(posedge|negedge)\b", block):
            continue
        conditions = set(re.findall(r"[A-Za-z_]\w*", " ".join(re.findall(r"\bif\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", block))))
        for target, value in re.findall(r"([A-Za-z_]\w*)(?:\[[^\]]*\])?\s*<=\s*([^;]*);", block):
            for name in set(re.findall(r"[A-Za-z_]\w*", value)) | conditions:
                edges.setdefault(name, set()).add(target)
    distance = {source: 0}
    frontier = [source]
    while frontier:
        following = []
        for name in frontier:
            for target in edges.get(name, ()):
                if target not in distance:
                    distance[target] = distance[name] + 1
                    following.append(target)
        frontier = following
    if sink not in distance:
        raise CheckError(f"{path}: no path from {source} to {sink}")
    return distance[sink]


# structural Verilog

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)"
                   r"|([()\[\]{},;:.=#*])|(\S)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port -> (direction, [bits])
        self.ranges = {}       # vector -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bits]})
        self.assigns = []      # (target bit, source bit)


class NetlistParser:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastindex
            if kind is None:
                continue
            if kind == 6:
                line = text.count("\n", 0, match.start()) + 1
                raise CheckError(f"{path}:{line}: cannot read {match.group(6)!r}")
            self.tokens.append(match.group(kind))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.path}: expected {expected or 'more'}, found {token!r} near token {self.position}")
        self.position += 1
        return token

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += token == "("
            depth -= token == ")"

    def parse(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() == "(" and self.peek(1) == "*":
                self.skip_attribute()
                continue
            self.take("module")
            module = self.parse_module()
            modules[module.name] = module
        if not modules:
            raise CheckError(f"{self.path}: no module")
        return modules

    def skip_attribute(self):
        self.take("(")
        self.take("*")
        while not (self.peek() == "*" and self.peek(1) == ")"):
            self.take()
        self.take("*")
        self.take(")")

    def name(self):
        token = self.take()
        if not re.match(r"[\\A-Za-z_]", token):
            raise CheckError(f"{self.path}: expected a name, found {token!r}")
        return token

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits(self, module, name):
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def parse_module(self):
        module = Module(self.name())
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        header = []
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.parse_declaration(module, header_style=True)
                else:
                    token = self.take()
                    if token != ",":
                        header.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token is None:
                raise CheckError(f"{self.path}: module {module.name} has no endmodule")
            if token == "(" and self.peek(1) == "*":
                self.skip_attribute()
            elif token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"):
                self.parse_declaration(module)
            elif token == "assign":
                self.take()
                self.parse_assignments(module)
            else:
                self.parse_instance(module)
        for port in header:
            if port not in module.ports:
                raise CheckError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def parse_declaration(self, module, header_style=False):
        direction = self.take()
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        span = self.parse_range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if span:
                module.ranges[name] = span
            if direction in ("input", "output", "inout"):
                module.ports[name] = (direction, self.bits(module, name))
            if self.peek() == "=":
                self.take()
                self.assign_bits(module, self.bits(module, name), self.expression(module))
            if header_style:
                if self.peek() == "," and self.peek(1) not in ("input", "output", "inout"):
                    self.take()
                    continue
                if self.peek() == ",":
                    self.take()
                return
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def assign_bits(self, module, targets, sources):
        if len(targets) != len(sources):
            raise CheckError(f"{self.path}: assignment of {len(sources)} bits to {len(targets)}")
        for target, source in zip(targets, sources):
            if target is not None and source is not None:
                module.assigns.append((target, source))

    def parse_assignments(self, module):
        while True:
            targets = self.expression(module)
            self.take("=")
            self.assign_bits(module, targets, self.expression(module))
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            if re.fullmatch(r"\d+", self.peek() or "") and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            result = []
            while True:
                result += self.expression(module)
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return result
        if re.fullmatch(r"\d*'[sS]?[bBoOdDhH].*", token or ""):
            self.take()
            width = re.match(r"(\d*)", token).group(1)
            return [None] * int(width or 1)
        if re.fullmatch(r"\d+", token or ""):
            self.take()
            return [None]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return self.bits(module, name)

    def parse_instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        while True:
            name = self.name()
            self.take("(")
            connections = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                self.take(".")
                pin = self.name()
                self.take("(")
                connections[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
            self.take(")")
            module.instances.append((cell, name, connections))
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return


def plain(name):
    return name[1:] if name.startswith("\\") else name


# register graph of one level

class Graph:
    def __init__(self, module, lef, sequential, register_files, boxes):
        self.module = module
        self.loads = {}        # net -> [(instance, pin, bit position)]
        self.outputs = {}      # (instance, group) -> [nets]
        self.kinds = []        # per instance: comb, flop, latch, ram, box
        self.groups = []       # per instance: pin -> group ("" for a flop's data pins)
        self.names = []
        self.cells = []
        self.connections = []
        for index, (cell, name, connections) in enumerate(module.instances):
            self.names.append(plain(name))
            self.cells.append(cell)
            self.connections.append(connections)
            pin_group = {}
            if cell in boxes:
                kind = "box"
                directions = {pin: direction for pin, (direction, _) in boxes[cell].ports.items()}
            elif cell in register_files:
                kind = "ram"
                directions = lef.pins[cell]
                for clock, (inputs, outputs, _) in register_files[cell].items():
                    for pin in inputs | outputs:
                        pin_group[pin] = clock
            elif cell in lef.pins:
                directions = lef.pins[cell]
                if cell in sequential:
                    clocks, latch = sequential[cell]
                    kind = "latch" if latch else "flop"
                    for pin, direction in directions.items():
                        if direction == "input" and pin not in clocks and pin not in SCAN_PINS:
                            pin_group[pin] = ""
                else:
                    kind = "comb"
            else:
                raise CheckError(f"{module.name}: cell {cell} of {plain(name)} is in no LEF or netlist")
            self.kinds.append(kind)
            self.groups.append(pin_group)
            for pin, bits in connections.items():
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError(f"{module.name}: {plain(name)} ({cell}) has no pin {pin}")
                nets = [bit for bit in bits if bit is not None]
                if direction == "output":
                    if kind in ("comb", "flop", "latch"):
                        self.outputs.setdefault((index, ""), []).extend(nets)
                    elif kind == "ram":
                        if pin not in pin_group:
                            raise CheckError(f"{module.name}: {plain(name)} output {pin} has no clock")
                        self.outputs.setdefault((index, pin_group[pin]), []).extend(nets)
                else:
                    for position, bit in enumerate(bits):
                        if bit is not None:
                            self.loads.setdefault(bit, []).append((index, pin, position))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append((None, target, 0))

    def find(self, base):
        pattern = re.compile(re.escape(base) + r"(\[\d+\])?(\$.*|_reg.*)?$")
        return [index for index, name in enumerate(self.names)
                if self.kinds[index] in ("flop", "latch") and pattern.match(name)]


class RetirePath:
    """Shortest register-stage path from the decision registers through one lane's register-file read to a target."""

    def __init__(self, top, lane, register_files):
        self.graphs = {"top": top, "lane": lane}
        self.register_files = register_files
        self.lane_ports = {}
        for name, (direction, bits) in lane.module.ports.items():
            for position, bit in enumerate(bits):
                self.lane_ports[bit] = (name, position, direction)

    def weight(self, level, instance, group):
        graph = self.graphs[level]
        if graph.kinds[instance] == "ram":
            return self.register_files[graph.cells[instance]][group][2]
        return 1

    def search(self, sources, targets, lane_instance, entries, exits):
        """Phase 0 runs until a register file of the lane is read, phase 1 from there to a target."""
        top = self.graphs["top"]
        lane_port_net = {}
        if lane_instance is not None:
            for pin, bits in top.connections[lane_instance].items():
                _, lane_bits = self.graphs["lane"].module.ports[pin]
                if len(bits) != len(lane_bits):
                    raise CheckError(f"{top.names[lane_instance]}.{pin}: {len(bits)} bits, the lane has {len(lane_bits)}")
                for bit, lane_bit in zip(bits, lane_bits):
                    if bit is not None:
                        lane_port_net[lane_bit] = bit
        start_phase = 0 if lane_instance is not None else 1
        queue = []
        best = {}
        previous = {}
        for instance in sources:
            state = (start_phase, "top", instance, "")
            best[state] = 0
            heapq.heappush(queue, (0, state))
        seen_nets = (set(), set())
        settled = set()
        while queue:
            distance, state = heapq.heappop(queue)
            if state in settled:
                continue
            settled.add(state)
            phase, level, instance, group = state
            if phase == 1 and level == "top" and instance in targets:
                path = [state]
                while path[-1] in previous:
                    path.append(previous[path[-1]])
                return distance, [(best[item], item) for item in reversed(path)]
            graph = self.graphs[level]
            stack = [(level, net) for net in graph.outputs.get((instance, group), ())]
            while stack:
                net_level, net = stack.pop()
                if (net_level, net) in seen_nets[phase]:
                    continue
                seen_nets[phase].add((net_level, net))
                net_graph = self.graphs[net_level]
                if net_level == "lane" and net in self.lane_ports:
                    port, _, direction = self.lane_ports[net]
                    if direction == "output" and phase == 1 and port in exits and net in lane_port_net:
                        stack.append(("top", lane_port_net[net]))
                for load, pin, position in net_graph.loads.get(net, ()):
                    if load is None:
                        stack.append((net_level, pin))
                        continue
                    kind = net_graph.kinds[load]
                    if kind == "comb":
                        stack.extend((net_level, out) for out in net_graph.outputs.get((load, ""), ()))
                    elif kind == "box":
                        if load == lane_instance and phase == 0 and pin in entries:
                            stack.append(("lane", self.graphs["lane"].module.ports[pin][1][position]))
                    elif pin in net_graph.groups[load]:
                        load_group = net_graph.groups[load][pin]
                        if kind == "ram" and not net_graph.outputs.get((load, load_group)):
                            continue
                        next_phase = 1 if kind == "ram" and net_level == "lane" else phase
                        following = (next_phase, net_level, load, load_group)
                        cost = distance + self.weight(net_level, load, load_group)
                        if cost < best.get(following, 1 << 30):
                            best[following] = cost
                            previous[following] = state
                            heapq.heappush(queue, (cost, following))
        return None, []


def describe(path, graphs, lane_name, register_files):
    lines = []
    for distance, (_, level, instance, group) in path:
        graph = graphs[level]
        where = f"{lane_name}/" if level == "lane" else ""
        name = graph.names[instance]
        note = ""
        if graph.kinds[instance] == "ram":
            cycles = register_files[graph.cells[instance]][group][2]
            note = f" ({graph.cells[instance]} read on {group}, {cycles} cycle{'s' if cycles != 1 else ''})"
        elif graph.kinds[instance] == "latch":
            note = " (latch)"
        lines.append(f"  {distance:2d}  {level:4s}  {where}{name}{note}")
    return lines


def check_retire(args):
    report = Report()
    platform = platform_dir()
    lef = cell_lef(platform, [])
    sequential = read_sequential(platform)
    register_files = {}
    for name in REGISTER_FILES:
        register_files[name] = read_register_file(platform, name)
        model = Path(args.models) / f"{name}.v"
        for clock, (inputs, outputs, cycles) in register_files[name].items():
            for source in sorted(inputs):
                for sink in sorted(outputs):
                    counted = model_cycles(model, source, sink)
                    if counted != cycles:
                        raise CheckError(f"{name}: from {source} to {sink}, the Liberty gives {cycles} and "
                                         f"{model} gives {counted} register stages")

    lane_modules = NetlistParser(args.lane).parse()
    if "tru_lane" not in lane_modules:
        raise CheckError(f"{args.lane}: no module tru_lane")
    lane_module = lane_modules["tru_lane"]
    top_modules = NetlistParser(args.top).parse()
    if "tru" not in top_modules:
        raise CheckError(f"{args.top}: no module tru")
    lane_graph = Graph(lane_module, lef, sequential, register_files, {})
    top_graph = Graph(top_modules["tru"], lef, sequential, register_files, {"tru_lane": lane_module})
    print(f"netlists: top {args.top}, lane {args.lane}")
    for name, clock_groups in register_files.items():
        groups = "; ".join(f"{', '.join(sorted(inputs))} to {', '.join(sorted(outputs))} on {clock}: {cycles} cycle"
                           for clock, (inputs, outputs, cycles) in sorted(clock_groups.items()) if outputs)
        print(f"{name}: {groups} (Liberty, and the same in {Path(args.models) / (name + '.v')})")

    sources = []
    for base in args.decision:
        found = top_graph.find(base)
        if not found:
            raise CheckError(f"{args.top}: no register {base}")
        sources += found
    targets = set(top_graph.find(args.tuple))
    if not targets:
        raise CheckError(f"{args.top}: no register {args.tuple}")
    lanes = sorted((name, index) for index, (name, cell) in enumerate(zip(top_graph.names, top_graph.cells))
                   if cell == "tru_lane")
    if len(lanes) != LANES:
        raise CheckError(f"{args.top}: {len(lanes)} instances of tru_lane, expected {LANES}")
    print(f"from {len(sources)} decision registers ({', '.join(args.decision)}) "
          f"to {len(targets)} tuple register bits ({args.tuple})")

    paths = RetirePath(top_graph, lane_graph, register_files)
    counts = {}
    longest = None
    for name, index in lanes:
        cycles, path = paths.search(sources, targets, index, set(args.entry), set(args.exit))
        if cycles is None:
            raise CheckError(f"no path through {name}: from the decision registers by {args.entry}, "
                             f"a register-file read and {args.exit} to {args.tuple}")
        if any(paths.graphs[level].kinds[instance] == "latch" for _, (_, level, instance, _) in path):
            raise CheckError(f"the path through {name} has a latch, which this count does not judge")
        counts[name] = cycles
        if longest is None or cycles > longest[0]:
            longest = (cycles, name, path)
    cycles, name, path = longest
    print(f"register stages through {name}, one of the longest:")
    print("\n".join(describe(path, paths.graphs, name, register_files)))
    report.check("retire cycles", cycles <= RETIRE_LIMIT_CYCLES,
                 f"{cycles} cycles from decision to tuple register, the longest over the {len(counts)} lanes "
                 f"(limit {RETIRE_LIMIT_CYCLES}); per lane " + ", ".join(f"{lane} {count}" for lane, count in counts.items()))

    # valid and slot beside the data, in the top alone
    beside = []
    for source, target in ((args.decision[0], args.tuple_valid), (args.decision[1], args.tuple_slot)):
        found = set(top_graph.find(target))
        if not found:
            raise CheckError(f"{args.top}: no register {target}")
        count, _ = paths.search(top_graph.find(source), found, None, set(), set())
        if count is None:
            raise CheckError(f"{args.top}: no path from {source} to {target}")
        beside.append((source, target, count))
    report.check("retire alignment", all(count == cycles for _, _, count in beside),
                 "; ".join(f"{source} to {target} {count} cycles" for source, target, count in beside)
                 + f", data {cycles}")
    return report.finish("retire")


def main():
    parser = argparse.ArgumentParser(description="Targets that the sign-off command does not measure.")
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("hold", "slvt"):
        command_parser = commands.add_parser(command)
        command_parser.add_argument("--lane", required=True, help="final DEF of the lane")
        command_parser.add_argument("--top", required=True, help="final or routed DEF of the top")
        command_parser.add_argument("--lane-lef", default="build/lane/abstract/tru_lane.lef")
    command_parser = commands.add_parser("retire")
    command_parser.add_argument("--top", required=True, help="netlist of the top")
    command_parser.add_argument("--lane", required=True, help="netlist of the lane")
    command_parser.add_argument("--models", default="rtl/macros")
    command_parser.add_argument("--decision", nargs=2, default=["u_retire.ret_valid", "u_retire.ret_slot"])
    command_parser.add_argument("--tuple", default="u_out_fifo.tup_data")
    command_parser.add_argument("--tuple-valid", default="u_out_fifo.tup_valid")
    command_parser.add_argument("--tuple-slot", default="u_out_fifo.tup_slot")
    command_parser.add_argument("--entry", nargs="+", default=["ret_valid", "ret_slot"])
    command_parser.add_argument("--exit", nargs="+", default=["ret_data"])
    args = parser.parse_args()
    check = {"hold": check_hold, "slvt": check_slvt, "retire": check_retire}[args.command]
    try:
        return check(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {args.command}: {error}")
        print(f"{args.command}: 0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
