#!/usr/bin/env python3
"""Timing models of tru against flat timing of the routed block, port group by port group."""
import argparse
import re
import sys
from pathlib import Path

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02

GROUPS = [
    ("row-ID", re.compile(r"rid_")),
    ("tuple", re.compile(r"tup_")),
    ("memory request", re.compile(r"mreq_")),
    ("memory return", re.compile(r"mrsp_")),
    ("APB", re.compile(r"p(addr|sel|enable|write|wdata|rdata|ready|slverr)\b")),
    ("scan", re.compile(r"scan_")),
]
LEFT_OUT = {
    "clk": "clock",
    "pclk": "clock",
    "rst_n": "asynchronous reset, bounded only by set_max_delay",
    "presetn": "asynchronous reset, bounded only by set_max_delay",
}
FIGURES = ["setup", "hold", "clock to output, late", "clock to output, early"]
WORST = {"setup": max, "hold": max, "clock to output, late": max, "clock to output, early": min}
CLOCK_ARCS = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


class Unreadable(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\n]+|\\\r?\n|/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def tokenize(text, path):
    tokens = []
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: line {line_of(text, position)} not parsed: "
                             f"{text[position:position + 40].splitlines()[0]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "string":
                value = value[1:-1]
            tokens.append((kind, value, position))
        position = match.end()
    return tokens


def parse_liberty(path):
    text = path.read_text(errors="replace")
    tokens = tokenize(text, path)
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)

    def fail(offset, what):
        raise Unreadable(f"{path}: line {line_of(text, offset)} not parsed: {what}")

    def token(at):
        if at >= count:
            fail(len(text), "the file ends inside a statement")
        return tokens[at]

    while index < count:
        kind, value, offset = tokens[index]
        if kind == "punct" and value == "}":
            if len(stack) == 1:
                fail(offset, "a closing brace without a group")
            stack.pop()
            index += 1
            if index < count and tokens[index][:2] == ("punct", ";"):
                index += 1
            continue
        if kind != "word":
            fail(offset, f"{value!r} where a name must stand")
        name = value
        next_kind, next_value, next_offset = token(index + 1)
        if (next_kind, next_value) == ("punct", ":"):
            index += 2
            values = []
            while token(index)[:2] != ("punct", ";"):
                item_kind, item, item_offset = token(index)
                if item_kind == "punct":
                    fail(item_offset, f"{item!r} in the value of {name}")
                values.append(item)
                index += 1
            index += 1
            stack[-1].attributes[name] = " ".join(values)
        elif (next_kind, next_value) == ("punct", "("):
            index += 2
            args = []
            while token(index)[:2] != ("punct", ")"):
                item_kind, item, item_offset = token(index)
                if item_kind in ("word", "string"):
                    args.append(item)
                elif (item_kind, item) != ("punct", ","):
                    fail(item_offset, f"{item!r} in the arguments of {name}")
                index += 1
            index += 1
            after_kind, after, after_offset = token(index)
            if (after_kind, after) == ("punct", "{"):
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            elif (after_kind, after) == ("punct", ";"):
                stack[-1].complex.setdefault(name, []).append(args)
                index += 1
            else:
                fail(after_offset, f"{after!r} after {name}(...)")
        else:
            fail(next_offset, f"{next_value!r} after the name {name}")
    if len(stack) != 1:
        fail(len(text), f"the file ends inside the group {stack[-1].kind}")
    return root


def numbers(argument, where):
    try:
        return [float(item) for item in argument.replace(" ", "").split(",") if item]
    except ValueError:
        raise Unreadable(f"{where}: not a list of numbers: {argument!r}")


class Table:
    def __init__(self, group, templates, where):
        template_name = group.args[0] if group.args else "scalar"
        self.variables = []
        self.indices = []
        if template_name != "scalar":
            if template_name not in templates:
                raise Unreadable(f"{where}: unknown table template {template_name}")
            template = templates[template_name]
            for axis in (1, 2, 3):
                variable = template.attributes.get(f"variable_{axis}")
                if variable is None:
                    break
                source = group if f"index_{axis}" in group.complex else template
                if f"index_{axis}" not in source.complex:
                    raise Unreadable(f"{where}: template {template_name} has no index_{axis}")
                self.variables.append(variable)
                self.indices.append(numbers(source.complex[f"index_{axis}"][0][0], where))
        if "values" not in group.complex:
            raise Unreadable(f"{where}: table without values")
        rows = [numbers(row, where) for row in group.complex["values"][0]]
        if len(self.variables) > 2:
            raise Unreadable(f"{where}: a table of {len(self.variables)} variables")
        expected_rows = len(self.indices[0]) if len(self.variables) == 2 else 1
        expected_columns = len(self.indices[-1]) if self.variables else 1
        if len(rows) != expected_rows or any(len(row) != expected_columns for row in rows):
            raise Unreadable(f"{where}: values do not fit the indices of {template_name}")
        self.rows = rows

    def lookup(self, point):
        for variable in self.variables:
            if variable not in point:
                raise Unreadable(f"table variable {variable} is not compared")
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and x > index[upper]:
        upper += 1
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Model:
    def __init__(self, path, cell_name):
        if not path.is_file():
            raise Unreadable(f"model missing: {path}")
        root = parse_liberty(path)
        libraries = root.groups("library")
        if len(libraries) != 1:
            raise Unreadable(f"{path}: {len(libraries)} library groups")
        library = libraries[0]
        unit = library.attributes.get("time_unit", "")
        if unit != "1ps":
            raise Unreadable(f"{path}: time unit {unit!r}, not 1ps")
        unit = library.complex.get("capacitive_load_unit", [[""]])[0]
        if [item.strip() for item in unit] != ["1", "fF"]:
            raise Unreadable(f"{path}: capacitive load unit {unit}, not 1 fF")
        templates = {group.args[0]: group for group in library.groups("lu_table_template")}
        cells = [cell for cell in library.groups("cell") if cell.args == [cell_name]]
        if len(cells) != 1:
            raise Unreadable(f"{path}: no cell {cell_name}")
        self.arcs = {}
        self.directions = {}
        pins = list(cells[0].groups("pin"))
        for bus in cells[0].groups("bus"):
            if bus.groups("timing"):
                raise Unreadable(f"{path}: bus {bus.args[0]} carries timing of its own")
            pins.extend(bus.groups("pin"))
        self.capacitances = {}
        for pin in pins:
            name = pin.args[0]
            self.directions[name] = pin.attributes.get("direction", "")
            self.capacitances[name] = float(pin.attributes.get("capacitance", "0"))
            arcs = []
            for timing in pin.groups("timing"):
                where = f"{path}: pin {name}"
                kind = timing.attributes.get("timing_type", "combinational")
                tables = {table.kind: Table(table, templates, where) for table in timing.children}
                for related in timing.attributes.get("related_pin", "").split():
                    arcs.append((kind, related, tables))
            self.arcs[name] = arcs

    def figures(self, pin, clock_ports, data_slew, load, derates):
        """Setup, hold and clock-to-output of one pin by clock, at the slews, load and cell derates given.

        clock_ports maps each clock port to its clock and slew.
        """
        found = {}
        for kind, related, tables in self.arcs.get(pin, []):
            if kind in CLOCK_ARCS:
                continue
            if related not in clock_ports:
                found.setdefault((f"arc {kind} of {related}, no clock", related), []).append(None)
                continue
            clock, clock_slew = clock_ports[related]
            if kind in ("setup_rising", "hold_rising"):
                figure = kind.split("_")[0]
                point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
                values = [tables[name].lookup(point) for name in ("rise_constraint", "fall_constraint") if name in tables]
                if values:
                    found.setdefault((figure, clock), []).append(max(values))
            elif kind == "rising_edge":
                # The pin's own capacitance stands for the wire inside the block, and a timer adds it to the
                # load that it drives.
                point = {"input_net_transition": clock_slew,
                         "total_output_net_capacitance": self.capacitances[pin] + load}
                values = [tables[name].lookup(point) for name in ("cell_rise", "cell_fall") if name in tables]
                if values:
                    found.setdefault(("clock to output, late", clock), []).append(max(values) * derates["late"])
                    found.setdefault(("clock to output, early", clock), []).append(min(values) * derates["early"])
            else:
                found.setdefault((f"arc {kind}", clock), []).append(None)
        return {key: (None if None in values else WORST.get(key[0], max)(values)) for key, values in found.items()}


# Flat figures

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?)"
FLAT_LINES = [
    ("header", re.compile(r"^Flat port timing of tru, corner (\S+) \(ps, fF\)$")),
    ("note", re.compile(r"^(constraints|lanes) .+$")),
    ("derate", re.compile(rf"^cell derate early {NUMBER} late {NUMBER}$")),
    ("clock", re.compile(rf"^clock (\S+) (\S+) slew {NUMBER}$")),
    ("input", re.compile(rf"^input (\S+) (setup|hold) (\S+) {NUMBER} slew {NUMBER} at \S+$")),
    ("output", re.compile(rf"^output (\S+) (late|early) (\S+) {NUMBER} load {NUMBER}$")),
    ("none", re.compile(r"^(input|output) (\S+) none$")),
    ("bound", re.compile(r"^bound (\S+) (max|min)(?: \S+)?$")),
    ("end", re.compile(r"^end of figures$")),
]


class Flat:
    def __init__(self, path, corner):
        if not path.is_file():
            raise Unreadable(f"flat figures missing: {path}")
        lines = path.read_text(errors="replace").splitlines()
        if not lines:
            raise Unreadable(f"flat figures empty: {path}")
        self.path = path
        self.clock_ports = {}
        self.figures = {}
        self.slews = {}
        self.loads = {}
        self.ports = set()
        self.bounds = set()
        self.derates = None
        seen_end = False
        for number, line in enumerate(lines, 1):
            for kind, pattern in FLAT_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise Unreadable(f"{path}: line {number} not parsed: {line!r}")
            if seen_end:
                raise Unreadable(f"{path}: line {number} after the end of the figures")
            if kind == "header":
                if number != 1 or match.group(1) != corner:
                    raise Unreadable(f"{path}: line {number} is the header of corner {match.group(1)}, not {corner}")
            elif kind == "derate":
                self.derates = {"early": float(match.group(1)), "late": float(match.group(2))}
            elif kind == "clock":
                self.clock_ports[match.group(2)] = (match.group(1), float(match.group(3)))
                self.ports.add(match.group(2))
            elif kind == "input":
                port, figure, clock, value, slew = match.groups()
                self.add(port, figure, clock, float(value), path, number)
                self.slews[port] = float(slew)
            elif kind == "output":
                port, edge, clock, value, load = match.groups()
                if "," in clock:
                    raise Unreadable(f"{path}: line {number}: {port} is launched by several clocks ({clock})")
                self.add(port, f"clock to output, {edge}", clock, float(value), path, number)
                self.loads[port] = float(load)
            elif kind == "none":
                self.ports.add(match.group(2))
            elif kind == "bound":
                self.ports.add(match.group(1))
                self.bounds.add(match.group(1))
            elif kind == "end":
                seen_end = True
        if not lines[0].startswith("Flat port timing"):
            raise Unreadable(f"{path}: no header")
        if self.derates is None:
            raise Unreadable(f"{path}: no cell derate line")
        if not seen_end:
            raise Unreadable(f"{path}: the figures end early (no 'end of figures')")

    def add(self, port, figure, clock, value, path, number):
        key = (port, figure, clock)
        if key in self.figures:
            raise Unreadable(f"{path}: line {number} repeats {figure} of {port} against {clock}")
        self.figures[key] = value
        self.ports.add(port)


def group_of(port):
    base = port.split("[")[0]
    for name, pattern in GROUPS:
        if pattern.match(base):
            return name
    return None


def tolerance(flat):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat))


def compare_corner(corner, flat, model, pins_file):
    """Rows of one corner: (ok, text) each, plus problems that belong to no row."""
    problems = []
    for port in sorted(flat.ports - set(model.directions)):
        problems.append(f"{corner}: port {port} has no pin in the model")
    for pin in sorted(set(model.directions) - flat.ports):
        problems.append(f"{corner}: model pin {pin} is no port of the routed block")

    loads = set(flat.loads.values())
    entries = {}
    notes = []
    for port in sorted(flat.ports | set(model.directions)):
        if port in LEFT_OUT or port in flat.clock_ports:
            arcs = (model.figures(port, flat.clock_ports, flat.slews.get(port, 0.0), 0.0, flat.derates)
                    if port in model.directions else {})
            shown = ", ".join(f"{figure} {clock} {value:.1f}" for (figure, clock), value in sorted(arcs.items())
                              if value is not None and not figure.startswith("clock to output"))
            notes.append(f"{port} ({LEFT_OUT.get(port, 'clock')}){': model ' + shown if shown else ''}")
            continue
        group = group_of(port)
        if group is None:
            problems.append(f"{corner}: port {port} belongs to no port group")
            continue
        load = flat.loads.get(port, next(iter(loads)) if len(loads) == 1 else 0.0)
        modelled = (model.figures(port, flat.clock_ports, flat.slews.get(port, 0.0), load, flat.derates)
                    if port in model.directions else {})
        measured = {(figure, clock): value for (name, figure, clock), value in flat.figures.items() if name == port}
        for key in sorted(set(modelled) | set(measured)):
            figure, clock = key
            entries.setdefault((group, figure, clock), []).append((port, measured.get(key), modelled.get(key, "missing")))

    rows = []
    for group, _ in GROUPS:
        for figure in FIGURES:
            keys = sorted(key for key in entries if key[0] == group and key[1] == figure)
            if not keys:
                rows.append((False, f"{corner:<6} {group:<15} {figure:<23} {'-':<5} {'no arcs and no flat paths: the group is missing'}"))
                continue
            for key in keys:
                rows.append(compare_row(corner, key, entries.pop(key), pins_file))
    for (group, figure, clock), items in sorted(entries.items()):
        pins = ", ".join(port for port, _, _ in items[:3])
        rows.append((False, f"{corner:<6} {group:<15} {figure:<23} {clock:<5} arc not compared ({len(items)} pins: {pins})"))
    return rows, problems, notes


def compare_row(corner, key, items, pins_file):
    group, figure, clock = key
    worst = WORST[figure]
    missing = [port for port, flat, model in items if flat is not None and model == "missing"]
    unmeasured = [port for port, flat, model in items if flat is None]
    compared = [(port, flat, model) for port, flat, model in items if flat is not None and model != "missing"]
    label = f"{corner:<6} {group:<15} {figure:<23} {clock:<5}"
    for port, flat, model in items:
        if pins_file:
            shown_flat = "-" if flat is None else f"{flat:.2f}"
            shown_model = model if isinstance(model, str) else f"{model:.2f}"
            pins_file.write(f"{corner} {group.replace(' ', '_')} {figure.replace(' ', '_').replace(',', '')} "
                            f"{clock} {port} flat {shown_flat} model {shown_model}\n")
    if missing or unmeasured or not compared:
        reasons = []
        if missing:
            reasons.append(f"{len(missing)} pins without a model arc ({', '.join(missing[:3])})")
        if unmeasured:
            reasons.append(f"{len(unmeasured)} model arcs without a flat path ({', '.join(unmeasured[:3])})")
        if not compared:
            reasons.append("nothing to compare")
        return False, f"{label} {len(compared):>5}  {'; '.join(reasons)}"
    flat_worst = worst(flat for _, flat, _ in compared)
    model_worst = worst(model for _, _, model in compared)
    difference = model_worst - flat_worst
    over = [(port, model - flat) for port, flat, model in compared if abs(model - flat) > tolerance(flat)]
    largest_port, largest = max(((port, model - flat) for port, flat, model in compared), key=lambda item: abs(item[1]))
    ok = abs(difference) <= tolerance(flat_worst) and not over
    text = (f"{label} {len(compared):>5} {flat_worst:>9.1f} {model_worst:>9.1f} {difference:>+7.1f} "
            f"{tolerance(flat_worst):>5.1f}  {largest:>+7.1f} {largest_port:<18} {len(over):>5}")
    return ok, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("CORNER", "FLAT", "MODEL"), required=True,
                        help="flat figures of flow/handoff/model_check.tcl and the model of one corner")
    parser.add_argument("--cell", default="tru")
    parser.add_argument("--pins", type=Path, help="folder for the comparison of every pin, one file a corner")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    print(f"Timing models of {arguments.cell} against flat timing (ps). A row passes when the group's worst figures, "
          f"and each pin's, agree within {TOLERANCE_PS:g} ps or {100 * TOLERANCE_SHARE:g}% of the flat figure, "
          f"whichever is larger. Difference is model less flat.")
    for corner, flat_path, model_path in arguments.corner:
        print()
        try:
            flat = Flat(Path(flat_path), corner)
            model = Model(Path(model_path), arguments.cell)
        except Unreadable as error:
            print(f"FAIL  {corner}: {error}")
            failed += 1
            continue
        slews = ", ".join(f"{port} {slew:g} ps" for port, (_, slew) in sorted(flat.clock_ports.items()))
        data_slews = sorted(set(flat.slews.values()))
        loads = sorted(set(flat.loads.values()))
        print(f"corner {corner}: model {model_path}, flat figures {flat_path}")
        print(f"looked up at clock slews {slews}, input slews {', '.join(f'{value:g}' for value in data_slews)} ps "
              f"and output loads {', '.join(f'{value:g}' for value in loads)} fF, as the flat design sees them; "
              f"delay arcs derated by {flat.derates['early']:g} early and {flat.derates['late']:g} late")
        print()
        print(f"{'':5} {'corner':<6} {'group':<15} {'figure':<23} {'clock':<5} {'pins':>5} {'flat':>9} {'model':>9} "
              f"{'diff':>7} {'tol':>5}  {'largest pin diff':<26} {'over':>5}")
        pins_file = None
        if arguments.pins:
            arguments.pins.mkdir(parents=True, exist_ok=True)
            pins_file = open(arguments.pins / f"pins_{corner}.txt", "w")
        try:
            rows, problems, notes = compare_corner(corner, flat, model, pins_file)
        except Unreadable as error:
            rows, problems, notes = [], [str(error)], []
        finally:
            if pins_file:
                pins_file.close()
        for ok, text in rows:
            print(f"{'PASS' if ok else 'FAIL':<5} {text}")
            passed += ok
            failed += not ok
        for problem in problems:
            print(f"FAIL  {problem}")
            failed += 1
        if notes:
            print(f"not compared: {'; '.join(notes)}")
    print()
    print(f"model check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
