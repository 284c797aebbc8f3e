#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence check, with output ports taken off or one gate altered."""

import argparse
import re
import sys

# opposite polarity of a cell, keeping its pins
SWAPS = [
    (re.compile(r"^BUFx\d+f?_(ASAP7_75t_\w+)$"), r"INVx2_\1"),
    (re.compile(r"^INVx\d+_(ASAP7_75t_\w+)$"), r"BUFx2_\1"),
    (re.compile(r"^AND(\d)x(\d+)_(ASAP7_75t_\w+)$"), r"NAND\1xp33_\3"),
    (re.compile(r"^NAND(\d)x\w+_(ASAP7_75t_\w+)$"), r"AND\1x2_\2"),
    (re.compile(r"^OR(\d)x(\d+)_(ASAP7_75t_\w+)$"), r"NOR\1xp33_\3"),
    (re.compile(r"^NOR(\d)x\w+_(ASAP7_75t_\w+)$"), r"OR\1x2_\2"),
]


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def module_span(text, top):
    start = re.search(rf"^module {re.escape(top)} \(", text, re.M)
    if not start:
        fail(f"no module {top}")
    end = text.find("\nendmodule", start.start())
    header_end = text.find(");", start.start())
    return start.start(), header_end, end


def remove_port(text, top, port):
    start, header_end, end = module_span(text, top)
    header = text[start:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
    if port not in names:
        fail(f"{top} has no port {port}")
    names.remove(port)
    header = header[:header.index("(") + 1] + ",\n    ".join(names)

    body = text[header_end:end]
    declaration = re.compile(rf"^ output (\[\d+:\d+\] )?{re.escape(port)};$", re.M)
    body, count = declaration.subn(lambda match: f" wire {match.group(1) or ''}{port};", body, count=1)
    if count != 1:
        fail(f"{port} is not an output of {top}")
    return text[:start] + header + body + text[end:]


def alter_driver(text, net):
    pins = [match.start() for match in re.finditer(r"\.Y\(" + re.escape(net) + r"\)", text)]
    if len(pins) != 1:
        fail(f"found {len(pins)} cells driving {net}, expected exactly one")

    # The instance begins on the last line before its output pin that is indented by one space.
    start = pins[0]
    while True:
        start = text.rindex("\n", 0, start)
        if text[start + 1] == " " and text[start + 2] != " ":
            break
    match = re.compile(r" (\S+) (\\\S+ |\S+) \(").match(text, start + 1)
    if not match:
        fail(f"cannot read the cell that drives {net}")
    cell = match.group(1)
    for pattern, replacement in SWAPS:
        if pattern.match(cell):
            altered = pattern.sub(replacement, cell)
            break
    else:
        fail(f"{cell} driving {net} has no opposite cell here")
    print(f"altered {match.group(2).strip()}: {cell} -> {altered} (drives {net})")
    return text[:match.start(1)] + altered + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--alter-driver-of", help="net whose driving cell gets the opposite polarity")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()
    for port in args.remove_port:
        text = remove_port(text, args.top, port)
    if args.alter_driver_of:
        text = alter_driver(text, args.alter_driver_of)
    with open(args.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
