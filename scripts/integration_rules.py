#!/usr/bin/env python3
# The placement rules that the integration notes give: the allowed orientations and the bump sites
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_abstract import CheckError, bump_lattice, read_text  # noqa: E402


def orientations(notes):
    text = read_text(notes)
    section = re.search(r"^Outline and pins\n=+\n(.*?)(?=^\S[^\n]*\n={3,}\n|\Z)", text, re.S | re.M)
    if not section:
        raise CheckError(f"{notes}: no section Outline and pins")
    for table in re.split(r"^\.\. list-table::", section.group(1), flags=re.M)[1:]:
        rows = re.findall(r"^   \* - (.*)$", table, re.M)
        if rows and rows[0].strip() == "Orientation":
            allowed = [row.strip().strip("`") for row in rows[1:]]
            if not allowed or any(not re.fullmatch(r"R0|R90|R180|R270|MX|MY|MXR90|MYR90", row) for row in allowed):
                raise CheckError(f"{notes}: orientation table not understood: {allowed}")
            return allowed
    raise CheckError(f"{notes}: section Outline and pins has no table of orientations")


def outline(lef):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", read_text(lef), re.M)
    if not size:
        raise CheckError(f"{lef}: no SIZE")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser(description="Allowed orientations and bump sites from the integration notes.")
    parser.add_argument("--notes", default="doc/integration.rst")
    parser.add_argument("--lef", required=True, help="abstract of the block, for its outline")
    args = parser.parse_args()
    try:
        width, height = outline(args.lef)
        units = 1000
        die = (0, 0, round(width * units), round(height * units))
        sites = bump_lattice(args.notes, None, die, units)
        allowed = orientations(args.notes)
    except (CheckError, OSError) as error:
        print(f"error {error}")
        return 1
    print("orientations " + " ".join(allowed))
    for net, x, y in sites:
        print(f"site {net} {x / units:.3f} {y / units:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
