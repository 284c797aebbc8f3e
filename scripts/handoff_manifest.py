#!/usr/bin/env python3
# MANIFEST of the hand-off folder: one line a file with its size and checksum
import argparse
import hashlib
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]

FILES = [
    ("tru.gds", "layout of tru with the eight lanes merged in"),
    ("tru.lef", "block abstract: outline, signal pins, M9 supply pins, obstructions on M1 to M9"),
    ("tru.v", "netlist of the top, with the lanes as tru_lane cells"),
    ("tru_lane.v", "netlist of the lane, with the register files as cells"),
    ("tru_flat.v", "flat netlist of the whole block, standard cells and register files"),
    *[(f"spef/tru_{corner}.spef", f"parasitics of the top at {corner}") for corner in CORNERS],
    *[(f"spef/tru_lane_{corner}.spef", f"parasitics of the lane at {corner}, for each of u_lane0 to u_lane7")
      for corner in CORNERS],
    *[(f"tru_{corner}.lib", f"timing model of tru at {corner}, functional mode") for corner in CORNERS],
    *[(f"insertion_{corner}.txt", f"clock insertion of clk at {corner} over every flop and register-file clock pin")
      for corner in CORNERS],
    ("tru_func.sdc", "constraints of the functional mode"),
    ("tru_shift.sdc", "constraints of the scan shift mode"),
    ("tru_lane_budgets.sdc", "port budgets of the lane partition, functional mode"),
    ("htree/htree.tcl", "script of the clock H-tree"),
    ("htree/taps.rpt", "tap arrivals and clock-pin slew of the final top at SS, FF and TT"),
    ("abstract_check.txt", "check of the abstract against the layout, the pin sides and the bump sites"),
    ("budget_check.txt", "check of the lane budgets against the specification's table"),
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        while block := file.read(1 << 22):
            hasher.update(block)
    return hasher.hexdigest()


# The GDS writers stamp each library and structure with the time of writing, so a GDS is compared by
# the SHA-256 of its stream with the 12 date bytes of every BGNLIB and BGNSTR record set to zero.
GDS_DATED_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    data = bytearray(Path(path).read_bytes())
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        record = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: broken GDS record at byte {position}")
        if record in GDS_DATED_RECORDS:
            if length < 28:
                raise ValueError(f"{path}: short date record at byte {position}")
            data[position + 4:position + 28] = bytes(24)
        position += length
        if record == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(data).hexdigest()


def content_digest(path):
    return gds_digest(path) if str(path).endswith(".gds") else digest(path)


def main():
    parser = argparse.ArgumentParser(description="MANIFEST of the hand-off folder.")
    parser.add_argument("folder")
    parser.add_argument("--source", action="append", default=[], help="input that the views come from")
    parser.add_argument("--commit", help="commit of the project that the views were built from")
    args = parser.parse_args()
    folder = Path(args.folder)
    missing = [name for name, _ in FILES if not (folder / name).is_file() or not (folder / name).stat().st_size]
    if missing:
        print(f"MANIFEST not written: missing or empty {', '.join(missing)}")
        return 1
    width = max(len(name) for name, _ in FILES)
    lines = ["Hand-off views of tru, written by make handoff. Generated file, one line a view: "
             "name, size in bytes, SHA-256, contents.",
             "The SHA-256 of a GDS is taken with the dates of its BGNLIB and BGNSTR records set to zero."]
    if args.commit:
        lines.append(f"commit {args.commit}")
    lines += [f"from {source}" for source in args.source]
    lines.append("")
    for name, contents in FILES:
        path = folder / name
        lines.append(f"{name:<{width}}  {path.stat().st_size:>11}  {content_digest(path)}  {contents}")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"MANIFEST: {len(FILES)} files, {sum((folder / name).stat().st_size for name, _ in FILES)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
