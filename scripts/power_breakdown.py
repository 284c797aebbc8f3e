#!/usr/bin/env python3
"""Power of one sign-off run by cell kind and by unit, reconciled with the run's report.json."""

import argparse
import functools
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path
from types import SimpleNamespace

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "macro_power_mw", "period_clk_ns")
TOLERANCE_MW = 0.1
CLOCK = "clk"

# Standard cells by family, after the kit's suffix
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FAMILIES = (
    ("scan_flop", re.compile(r"^SDF")),
    ("plain_flop", re.compile(r"^(DFF|ASYNC_DFF)")),
    ("clock_gate", re.compile(r"^ICGx")),
    ("buffer", re.compile(r"^(BUF|INV|CKINV|HB\d)")),
    ("fill", re.compile(r"^(FILLER|TAPCELL|DECAP|TIEHI|TIELO)")),
    ("logic", re.compile(r"^(N?AND\d|N?OR\d|XN?OR\d|AOI?\d|OAI?\d|MAJI?x|FAx|HAxp|A2O1A1|O2A1O1)")),
)

# Instance names given by the flow
CLOCK_TREE = re.compile(r"^(clkbuf_|htree_|top_clock_)|_clock_buffer$")
HOLD = re.compile(r"^hold(\d+|_tag_\w+)$")
REPEATER = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|wire)\d+$")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|scan_en_port_buffer\d*|scan_en_south\d*|scan_in_buffer_\d+)$")
REMAPPED = re.compile(r"^remap\d+$")
SYNTHESIS = re.compile(r"^_\d+_$")
OWN_REGISTER = re.compile(r"^[A-Za-z]\w*(\[\d+\])?\$_\w+$")
FILL_NAME = re.compile(r"^(FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)")
UNIT = re.compile(r"^([A-Za-z]\w*?)(\[\d+\])?\.")

# Rows of the table by cell kind
KINDS = (
    ("lanes", "Lanes"),
    ("macro_clock", "Register files, clock pins"),
    ("macro_other", "Register files, other power"),
    ("macro_fixed", "Register files, fixed estimate"),
    ("scan_flop", "Scan flops"),
    ("plain_flop", "Plain flops"),
    ("buffer_clock", "Clock-tree buffers and inverters"),
    ("clock_gate", "Clock gates"),
    ("buffer_hold", "Hold buffers"),
    ("buffer_repeater", "Repeaters and port buffers"),
    ("buffer_logic", "Other buffers and inverters"),
    ("logic", "Combinational logic"),
    ("fill", "Fill, taps and ties"),
    ("leakage", "Leakage"),
)

# Toggles a second and duty of one net or pin, as the sign-off power read them
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class BreakdownError(Exception):
    pass


def read_report(directory):
    path = directory / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise BreakdownError(f"missing input {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES
               if type(figures.get(name)) not in (int, float) or not math.isfinite(figures[name])]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}")
    return report


def number(text, path, line_number, column):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f"{path}:{line_number}: {column} '{text}' is not a number")
    if not math.isfinite(value):
        raise BreakdownError(f"{path}:{line_number}: {column} is {text}")
    return value


def read_instances(path):
    try:
        lines = path.read_text().split("\n")
    except OSError as error:
        raise BreakdownError(f"missing input {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise BreakdownError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise BreakdownError(f"{path}: no column {', '.join(missing)} in the header")
    index = {column: header.index(column) for column in COLUMNS}

    instances = []
    seen = set()
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise BreakdownError(f"{path}:{line_number}: {len(fields)} fields, the header has {len(header)}: "
                                 f"{line[:80]!r}")
        name = fields[index["instance"]]
        cell = fields[index["cell"]]
        if not name or not cell:
            raise BreakdownError(f"{path}:{line_number}: no instance or cell name")
        if name in seen:
            raise BreakdownError(f"{path}:{line_number}: {name} is listed twice")
        seen.add(name)
        internal, switching, leakage, total = (number(fields[index[column]], path, line_number, column)
                                               for column in COLUMNS[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise BreakdownError(f"{path}:{line_number}: total_w of {name} is not the sum of its parts")
        instances.append((name, cell, internal, switching, leakage))
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances


def read_activity(directory, pins):
    """Toggles a second of each named pin or net, from the activity that the run's power was computed with."""
    path = directory / "activity" / "activity.tcl"
    try:
        lines = path.read_text().split("\n")
    except OSError as error:
        raise BreakdownError(f"missing input {path}: {error.strerror}")
    rates = {}
    for line_number, line in enumerate(lines, start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise BreakdownError(f"{path}:{line_number}: not an activity entry: {line[:80]!r}")
        name = match.group(1).replace("\\", "")
        if name not in pins:
            continue
        rate = number(match.group(2), path, line_number, f"toggle rate of {name}")
        duty = number(match.group(3), path, line_number, f"duty of {name}")
        if rate < 0 or not 0 <= duty <= 1:
            raise BreakdownError(f"{path}:{line_number}: {name} has a toggle rate {rate:g} and a duty {duty:g}")
        rates[name] = rate
    missing = sorted(pins - rates.keys())
    if missing:
        others = f" and {len(missing) - 1} more" if len(missing) > 1 else ""
        raise BreakdownError(f"{path}: no toggle rate for {missing[0]}{others}")
    return rates


# Liberty, enough of it to read the clock pins of a register file
def liberty_groups(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-!\[\]]+|[(){}:;,]|\S', text)
    position = 0

    def group():
        nonlocal position
        body = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                end = tokens.index(";", position)
                body["attributes"][name] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif tokens[position + 1] == "(":
                close = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
                position = close + 1
                if tokens[position] == "{":
                    position += 1
                    child = group()
                    position += 1
                    body["groups"].append((name, arguments, child))
                else:
                    # The register-file models leave out the semicolon after some tables' values.
                    body["attributes"][name] = arguments
                    position += tokens[position] == ";"
            else:
                raise BreakdownError(f"{path}: '{name} {tokens[position + 1]}' not understood")
        return body

    try:
        return group()
    except (IndexError, ValueError):
        raise BreakdownError(f"{path}: ends inside a group")


def macro_liberty(power_dir, cell):
    for path in sorted(power_dir.glob("macro*.lib")):
        text = path.read_text()
        if re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text):
            return path, text
    raise BreakdownError(f"{cell} is neither a kit cell nor a macro with a Liberty in {power_dir}")


def clock_pins(path, text, cell):
    """Energy of one edge on each clock pin of the cell (J), from its Liberty."""
    try:
        return read_clock_pins(path, liberty_groups(text, path), cell)
    except (KeyError, IndexError, ValueError, StopIteration):
        raise BreakdownError(f"{path}: the clock pins of {cell} could not be read")


def read_clock_pins(path, liberty, cell):
    library = liberty["groups"][0]
    if library[0] != "library":
        raise BreakdownError(f"{path}: no library group")
    attributes = library[2]["attributes"]
    capacitance = attributes.get("capacitive_load_unit", [])
    if len(capacitance) != 2 or capacitance[1].lower() not in ("pf", "ff") or attributes.get("voltage_unit") != "1V":
        raise BreakdownError(f"{path}: no capacitive_load_unit or voltage_unit that this script reads")
    unit = float(capacitance[0]) * {"pf": 1e-12, "ff": 1e-15}[capacitance[1].lower()]
    body = next(body for kind, arguments, body in library[2]["groups"] if kind == "cell" and arguments == [cell])
    pins = {}
    for kind, arguments, pin in body["groups"]:
        if kind != "pin" or pin["attributes"].get("clock") != "true":
            continue
        powers = [power for kind, _, power in pin["groups"] if kind == "internal_power"]
        tables = [table for power in powers for table in power["groups"] if table[0] in ("rise_power", "fall_power")]
        if len(powers) != 1 or "when" in powers[0]["attributes"] or len(tables) != 2:
            raise BreakdownError(f"{path}: {cell}/{arguments[0]} has not exactly one rise and one fall power table")
        energies = []
        for _, _, table in tables:
            values = {float(value) for value in " ".join(table["attributes"]["values"]).replace(",", " ").split()}
            # A table that varies with slew would need each pin's slew, which the report does not give.
            if len(values) != 1:
                raise BreakdownError(f"{path}: {cell}/{arguments[0]} energy depends on the clock slew")
            energies.append(values.pop() * unit)
        pins[arguments[0]] = sum(energies) / 2
    if not pins:
        raise BreakdownError(f"{path}: {cell} has no clock pin")
    return pins


@functools.lru_cache(maxsize=None)
def family(cell):
    base = KIT_SUFFIX.sub("", cell)
    if base == cell:
        return None
    return next((kind for kind, pattern in FAMILIES if pattern.match(base)), "unknown")


def buffer_role(name):
    if CLOCK_TREE.search(name):
        return "clock"
    if HOLD.match(name):
        return "hold"
    if REPEATER.match(name) or PORT_BUFFER.match(name):
        return "repeater"
    return "logic"


def unit_of(name, level):
    if CLOCK_TREE.search(name):
        return "clock tree"
    match = UNIT.match(name)
    if match:
        return match.group(1) + ("[*]" if match.group(2) else "")
    if OWN_REGISTER.match(name):
        return f"{level}, own registers"
    if SYNTHESIS.match(name):
        return "logic without a unit name"
    if HOLD.match(name) or REPEATER.match(name) or PORT_BUFFER.match(name) or REMAPPED.match(name):
        return "layout repair and port buffers"
    if FILL_NAME.match(name):
        return "fill and taps"
    return None


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def level_of(report, run):
    return report.get("top") or report.get("name") or run.name


def breakdown(run, lane, lane_option):
    """Power of one level's run by cell kind, by unit and by register-file bank group, reconciled."""
    report = read_report(run)
    figures = report["figures"]
    level = level_of(report, run)
    instances = read_instances(run / "power" / "instances.tsv")

    # hardened partitions count with their own run
    partition = partition_w = None
    if lane:
        lane_report = read_report(lane)
        partition = lane_report.get("top")
        partition_w = lane_report["figures"]["power_mw"] * 1e-3

    # A macro whose Liberty has a memory group is a register file, any other a hardened partition.
    macros = {}
    for cell in sorted({cell for _, cell, *_ in instances if family(cell) is None}):
        if cell == partition:
            macros[cell] = None
            continue
        path, text = macro_liberty(run / "power", cell)
        if not re.search(r"\bmemory\s*\(", text):
            raise BreakdownError(f"{cell} is a hardened partition: give its sign-off folder with {lane_option}")
        macros[cell] = clock_pins(path, text, cell)

    # each register-file clock pin at its own toggle rate, which a gate holds below that of clk
    period = figures["period_clk_ns"] * 1e-9
    macro_pins = {f"{name}.{pin}" for name, cell, *_ in instances if macros.get(cell) for pin in macros[cell]}
    rates = read_activity(run, macro_pins | {CLOCK}) if macro_pins else {}
    if rates and abs(rates[CLOCK] * period / 2 - 1) > 1e-4:
        raise BreakdownError(f"{run / 'activity' / 'activity.tcl'}: {CLOCK} toggles {rates[CLOCK]:.6g} times a "
                             f"second, not twice in each period_clk_ns of {period * 1e9:.3f} ns")

    by_kind = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0])
    internal_sum = switching_sum = leakage_sum = 0.0
    macro_cells_w = macro_leakage_w = 0.0
    clock_pin_count = 0
    lanes = []
    clock_cells = defaultdict(int)
    gate_cells = defaultdict(int)
    pin_ratios = []
    unit_clock_pins = defaultdict(lambda: [0, 0.0])
    bank_groups = defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, internal, switching, leakage in instances:
        internal_sum += internal
        switching_sum += switching
        leakage_sum += leakage
        kind = family(cell)
        if kind == "unknown":
            raise BreakdownError(f"{name}: {cell} is a kit cell of no family that this script classifies")
        if kind is None and macros[cell] is None:
            lanes.append(name)
            continue
        unit = unit_of(name, level)
        if unit is None:
            raise BreakdownError(f"{name} ({cell}): neither a unit's name nor one of the clock-tree, layout, "
                                 "synthesis or fill names")
        # The report's clock power counts the gates with the clock tree, and so do we.
        if kind == "clock_gate":
            unit = "clock tree"
        by_unit[unit][0] += 1
        by_unit[unit][1] += internal + switching + leakage

        if kind is None:
            clock_w = 0.0
            for pin, energy in macros[cell].items():
                pin_w = energy * rates[f"{name}.{pin}"]
                ratio = rates[f"{name}.{pin}"] / rates[CLOCK]
                clock_w += pin_w
                pin_ratios.append(ratio)
                bank_groups[unit, pin][0] += 1
                bank_groups[unit, pin][1] += pin_w
                bank_groups[unit, pin][2] += ratio
            if clock_w > internal * (1 + 1e-6):
                raise BreakdownError(f"{name}: its clock pins would draw {clock_w * 1e3:.3f} mW, more than its "
                                     f"internal power of {internal * 1e3:.3f} mW")
            clock_pin_count += len(macros[cell])
            macro_cells_w += internal + switching + leakage
            macro_leakage_w += leakage
            unit_clock_pins[unit][0] += 1
            unit_clock_pins[unit][1] += clock_w
            for key, watts in (("macro_clock", clock_w), ("macro_other", internal - clock_w + switching)):
                by_kind[key][0] += 1
                by_kind[key][1] += watts
        else:
            if kind == "buffer":
                kind = "buffer_" + buffer_role(name)
                if CLOCK_TREE.search(name):
                    clock_cells[CLOCK_TREE.search(name).group(0)] += 1
            elif kind == "clock_gate":
                gate_cells[cell] += 1
            elif CLOCK_TREE.search(name):
                raise BreakdownError(f"{name}: a clock-tree name on {cell}, which is not a buffer or inverter")
            by_kind[kind][0] += 1
            by_kind[kind][1] += internal + switching
        by_kind["leakage"][0] += 1
        by_kind["leakage"][1] += leakage

    # the fixed macro estimate is the report's macro power less what its cells draw
    if partition and not lanes:
        raise BreakdownError(f"{lane_option} names a run of {partition}, of which this level has no instance")
    lanes_w = len(lanes) * partition_w if lanes else 0.0
    fixed_w = figures["macro_power_mw"] * 1e-3 - macro_cells_w - lanes_w
    macro_count = by_kind["macro_clock"][0]
    if macro_count:
        by_kind["macro_fixed"] = [macro_count, fixed_w]
        by_unit["register-file fixed estimate"] = [macro_count, fixed_w]
    elif abs(fixed_w) * 1e3 > TOLERANCE_MW:
        raise BreakdownError(f"does not reconcile with report.json: macro_power_mw {figures['macro_power_mw']:.3f}"
                             f" mW against {len(lanes)} lanes at {partition_w * 1e3 if lanes else 0:.3f} mW")
    if lanes:
        by_kind["lanes"] = [len(lanes), lanes_w]
        by_unit[f"{lanes[0]} to {lanes[-1]}" if len(lanes) > 1 else lanes[0]] = [len(lanes), lanes_w]

    # reconciliation with the report's own figures
    total_w = figures["power_mw"] * 1e-3
    kinds_w = sum(value[1] for value in by_kind.values())
    units_w = sum(value[1] for value in by_unit.values())
    clock_w = sum(internal + switching + leakage for name, cell, internal, switching, leakage in instances
                  if CLOCK_TREE.search(name) or family(cell) == "clock_gate")
    sequential_w = sum(internal + switching + leakage for _, cell, internal, switching, leakage in instances
                       if family(cell) in ("scan_flop", "plain_flop"))
    checks = [
        ("cell kinds", kinds_w, total_w, "power_mw"),
        ("units", units_w, total_w, "power_mw"),
        ("internal", internal_sum, figures["internal_power_mw"] * 1e-3, "internal_power_mw"),
        ("switching", switching_sum, figures["switching_power_mw"] * 1e-3, "switching_power_mw"),
        ("leakage", leakage_sum, figures["leakage_power_mw"] * 1e-3, "leakage_power_mw"),
        ("clock-tree names and gates" if gate_cells else "clock-tree names", clock_w,
         figures["clock_power_mw"] * 1e-3, "clock_power_mw"),
        ("flops", sequential_w, figures["sequential_power_mw"] * 1e-3, "sequential_power_mw"),
    ]
    failed = [f"{name} {ours * 1e3:.3f} mW against {figure} {theirs * 1e3:.3f} mW"
              for name, ours, theirs, figure in checks if abs(ours - theirs) * 1e3 > TOLERANCE_MW]
    if failed:
        raise BreakdownError("does not reconcile with report.json: " + "; ".join(failed))

    # notes of the rows
    flop_note = "clock pin not separable, one internal figure a flop"
    clock_names = (("clkbuf_", "clkbuf_*"), ("htree_", "htree_*"), ("top_clock_", "top_clock_*"),
                   ("_clock_buffer", "register-file clock buffers"))
    notes = {
        "lanes": f"{partition} at {partition_w * 1e3:.3f} mW each, from its own run" if lanes else "",
        "macro_other": "internal power of the other pins, switching of the outputs",
        "macro_fixed": f"{fixed_w / macro_count * 1e3:.2f} mW a macro, macro_power_mw less the macros' cells"
                       if macro_count else "",
        "scan_flop": flop_note,
        "plain_flop": flop_note,
        "buffer_clock": ", ".join(f"{clock_cells[key]} {label}" for key, label in clock_names if clock_cells[key]),
        "clock_gate": ", ".join(f"{count} {cell}" for cell, count in sorted(gate_cells.items()))
                      + ", by unit with the clock tree",
        "buffer_hold": "hold*, hold_tag_*",
        "buffer_repeater": "rebuffer, fanout, load_slew, max_cap, wire, input, output, scan port buffers",
        "buffer_logic": "synthesized, or remap*",
        "leakage": (f"every cell, {macro_leakage_w * 1e3:.3f} mW of it in the register files" if macro_count
                    else "every cell but the lanes" if lanes else "every cell"),
    }
    if macro_count:
        edges = sorted({f"{energy * 1e12:.3f}" for pins in macros.values() if pins for energy in pins.values()})
        if all(abs(ratio - 1) < 1e-6 for ratio in pin_ratios):
            toggles = f"2 edges every {period * 1e9:.3f} ns"
        else:
            toggles = f"each at its own rate (activity), {sum(pin_ratios) / len(pin_ratios):.2%} of clk on average"
        notes["macro_clock"] = f"{clock_pin_count} pins at {' and '.join(edges)} pJ an edge (Liberty), {toggles}"
    kinds = {label: (by_kind[key][0], by_kind[key][1], notes.get(key, "")) for key, label in KINDS if by_kind[key][0]}
    kinds["Total"] = (len(instances), kinds_w, "")

    unit_notes = {
        "clock tree": notes["buffer_clock"] + (f", {by_kind['clock_gate'][0]} clock gates" if gate_cells else ""),
        "logic without a unit name": "numbered by synthesis",
        "layout repair and port buffers": "hold, rebuffer, fanout, load_slew, max_cap, wire, remap, input, output, scan",
        "register-file fixed estimate": notes["macro_fixed"],
    }
    for unit, (count, watts) in unit_clock_pins.items():
        unit_notes[unit] = f"{count} register files, {watts * 1e3:.3f} mW of it on their clock pins"
    if lanes:
        unit_notes[f"{lanes[0]} to {lanes[-1]}" if len(lanes) > 1 else lanes[0]] = notes["lanes"]
    ranked = sorted(by_unit.items(), key=lambda item: -item[1][1])
    units = {unit: (count, watts, unit_notes.get(unit, "")) for unit, (count, watts) in ranked}
    units["Total"] = (len(instances), units_w, "")
    return SimpleNamespace(run=run, level=level, report=report, figures=figures, count=len(instances), checks=checks,
                           total_w=total_w, lanes_w=lanes_w, kinds=kinds, units=units,
                           bank_groups=dict(sorted(bank_groups.items())))


def header(result, prefix=""):
    source = f" ({result.run})" if prefix else ""
    lanes = f", {(result.total_w - result.lanes_w) * 1e3:.3f} mW without the lanes" if result.lanes_w else ""
    print(f"{prefix}{result.level}{source}: {result.count:,} instances, sign-off verdict "
          f"{result.report.get('verdict', 'not recorded')}, power_mw {result.figures['power_mw']:.3f}{lanes}")
    print(f"{prefix}reconciled within 0.1 mW: " + ", ".join(f"{name} {ours * 1e3:.3f} ({figure})"
                                                            for name, ours, _, figure in result.checks))


def difference(watts, old_watts):
    return f"{round((watts - old_watts) * 1e3, 3) + 0.0:+.3f}"


def rows(result, keys, current, old):
    lines = []
    for key in keys:
        count, watts, note = current.get(key, (0, 0.0, ""))
        row = [key] + ([f"{count:,}", f"{watts * 1e3:.3f}", f"{watts / result.total_w * 100:.1f}%"]
                       if key in current else ["", "", ""])
        if old is not None:
            old_count, old_watts, old_note = old.get(key, (0, 0.0, ""))
            row += [f"{old_count:,}", f"{old_watts * 1e3:.3f}"] if key in old else ["", ""]
            row.append(difference(watts, old_watts))
            note = note or old_note
        lines.append(row + [note])
    return lines


def print_tables(result, baseline):
    against = ", against the baseline" if baseline else ""
    beside = ("Baseline count", "Baseline mW", "Difference") if baseline else ()

    # by cell kind
    keys = [label for _, label in KINDS if label in result.kinds or baseline and label in baseline.kinds] + ["Total"]
    print(f"{result.level}, by cell kind (internal and switching power, leakage in a row of its own){against}")
    print()
    print(table(("Cells", "Count", "mW", "Share") + beside + ("Notes",),
                rows(result, keys, result.kinds, baseline and baseline.kinds)))
    print()

    # by unit
    keys = [unit for unit in result.units if unit != "Total"]
    if baseline:
        keys += [unit for unit in baseline.units if unit not in result.units]
    print(f"{result.level}, by unit (each unit's cells with their leakage){against}")
    print()
    print(table(("Unit", "Count", "mW", "Share") + beside + ("Notes",),
                rows(result, keys + ["Total"], result.units, baseline and baseline.units)))
    if not result.bank_groups:
        return

    # register-file clock pins by bank group
    def with_total(groups):
        return {**groups, ("All", ""): [sum(values) for values in zip(*groups.values())]} if groups else {}

    current = with_total(result.bank_groups)
    old = with_total(baseline.bank_groups) if baseline else {}
    keys = list(dict.fromkeys(key for key in [*current, *old] if key != ("All", ""))) + [("All", "")]
    lines = []
    for key in keys:
        pins, watts, ratios = current.get(key, (0, 0.0, 0.0))
        row = list(key)
        row += [f"{pins}", f"{ratios / pins:.2%}", f"{watts * 1e3:.3f}"] if key in current else ["", "", ""]
        if baseline:
            old_pins, old_watts, old_ratios = old.get(key, (0, 0.0, 0.0))
            row += [f"{old_ratios / old_pins:.2%}", f"{old_watts * 1e3:.3f}"] if key in old else ["", ""]
            row.append(difference(watts, old_watts))
        lines.append(row)
    columns = ("Unit", "Pin", "Pins", "Rate", "mW")
    if baseline:
        columns += ("Baseline rate", "Baseline mW", "Difference")
    print()
    print(f"{result.level}, register-file clock pins by bank group (rate against {CLOCK}){against}")
    print()
    print(table(columns, lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off folder of one level, with report.json and power/instances.tsv")
    parser.add_argument("--lane", help="sign-off folder of the lane, whose power each lane instance counts with")
    parser.add_argument("--baseline", help="sign-off folder of the same level in an earlier run, to print beside")
    parser.add_argument("--baseline-lane", help="sign-off folder of the lane that the baseline counts its lanes with")
    arguments = parser.parse_args()
    if arguments.baseline_lane and not arguments.baseline:
        parser.error("--baseline-lane goes with --baseline")

    try:
        result = breakdown(Path(arguments.run), arguments.lane and Path(arguments.lane), "--lane")
        baseline = None
        if arguments.baseline:
            base = Path(arguments.baseline)
            base_lane = arguments.baseline_lane and Path(arguments.baseline_lane)
            try:
                base_level = level_of(read_report(base), base)
                if base_level != result.level:
                    raise BreakdownError(f"a run of {base_level}, not of {result.level}")
                baseline = breakdown(base, base_lane, "--baseline-lane")
            except BreakdownError as error:
                raise BreakdownError(f"baseline {base}: {error}")
    except BreakdownError as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    header(result)
    if baseline:
        header(baseline, "baseline ")
    print()
    print_tables(result, baseline)
    return 0


if __name__ == "__main__":
    sys.exit(main())
