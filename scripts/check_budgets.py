#!/usr/bin/env python3
# Lane port budgets of the specification against the lane's functional constraints
import argparse
import re
import sys

from check_abstract import CheckError, matches, read_ports, read_text


def read_table(path):
    text = read_text(path)
    section = re.search(r"^Lane port budgets\n=+\n(.*?)(?=^\S[^\n]*\n[=\-~^]{3,}\n)", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no section Lane port budgets")
    rows = re.findall(r"^\s*\*\s+-\s+(.*?)\n\s+-\s+(.*?)\n\s+-\s+(.*?)\n", section.group(1), re.M)
    table = []
    for ports, maximum, minimum in rows:
        if ports.startswith("Lane ports"):
            continue
        names = []
        for token in re.findall(r"``([^`]+)``|\b(in|out)\b", ports):
            name, direction = token
            if name:
                names.append(name)
            elif names:
                table += [(name, {"in": "INPUT", "out": "OUTPUT"}[direction], maximum, minimum) for name in names]
                names = []
        if names:
            raise CheckError(f"{path}: budget row '{ports}' gives no direction for {', '.join(names)}")
    if not table:
        raise CheckError(f"{path}: the section Lane port budgets has no table")
    budgets = []
    for name, direction, maximum, minimum in table:
        values = {"in": None, "out": None}
        for number, side in re.findall(r"(-?\d[\d,]*)(?:\s+(in|out))?", minimum):
            for key in ([side] if side else ["in", "out"]):
                values[key] = float(number.replace(",", ""))
        low = values["in" if direction == "INPUT" else "out"]
        if low is None or not re.fullmatch(r"-?[\d,]+", maximum.strip()):
            raise CheckError(f"{path}: budget of {name} not understood: {maximum} / {minimum}")
        budgets.append((name, direction, float(maximum.replace(",", "")), low))
    return budgets


def read_constraints(path):
    text = read_text(path)
    delays = []
    exempt = set()
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        delay = re.match(r"set_(input|output)_delay\s.*?-(max|min)\s+(-?[\d.]+)\s+\[get_ports\s+(\{[^}]*\}|\S+?)\]$", line)
        if delay:
            kind, side, value, ports = delay.groups()
            delays.append(("INPUT" if kind == "input" else "OUTPUT", side, float(value), ports.strip("{}").split()))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            raise CheckError(f"{path}: delay not understood: {line}")
        for kind in ("create_clock", "set_case_analysis"):
            exempted = re.match(rf"{kind}\s.*\[get_ports\s+(\{{[^}}]*\}}|\S+?)\]$", line)
            if exempted:
                exempt.update(exempted.group(1).strip("{}").split())
    if not delays:
        raise CheckError(f"{path}: no port delays")
    return delays, exempt


def check(args):
    ports = read_ports(args.netlist, "tru_lane")
    budgets = read_table(args.spec)
    delays, exempt = read_constraints(args.sdc)
    misses = []
    compared = 0
    for port, direction in sorted(ports.items()):
        if port.split("[")[0] in exempt:
            continue
        constrained = {}
        for kind, side, value, patterns in delays:
            if kind == direction and any(matches(port, pattern) for pattern in patterns):
                constrained[side] = value
        rows = [(maximum, minimum) for name, row_direction, maximum, minimum in budgets
                if row_direction == direction and matches(port, name)]
        if not rows:
            misses.append(f"{port} has no row in the specification's table")
            continue
        if len(set(rows)) > 1:
            misses.append(f"{port} has {len(rows)} rows that differ")
            continue
        maximum, minimum = rows[0]
        if constrained.get("max") != maximum or constrained.get("min") != minimum:
            misses.append(f"{port}: the table gives {maximum:g}/{minimum:g} ps, {args.sdc} "
                          f"{constrained.get('max', 'no')}/{constrained.get('min', 'no')}")
        compared += 1
    if misses:
        shown = "; ".join(misses[:6]) + (f"; and {len(misses) - 6} more" if len(misses) > 6 else "")
        print(f"FAIL budgets: {len(misses)} wrong: {shown}")
        print("budget check: 0 passed, 1 failed")
        return 1
    print(f"PASS budgets: {compared} lane ports with the maximum and minimum delays of the specification's table, "
          f"{len(ports) - compared} exempt ({', '.join(sorted(exempt))})")
    print("budget check: 1 passed, 0 failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Lane port budgets of the specification against the constraints.")
    parser.add_argument("--sdc", required=True, help="functional constraints of the lane")
    parser.add_argument("--netlist", required=True, help="netlist of the lane")
    parser.add_argument("--spec", default="doc/specification.rst")
    args = parser.parse_args()
    try:
        return check(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL budgets: {error}")
        print("budget check: 0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
