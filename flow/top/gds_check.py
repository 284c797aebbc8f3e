# Check of the merged top GDS against the final DEF and the lane's own GDS
#
# Run by KLayout with -rd for gds, design_name, def_file, block_gds, block_lef,
# allow_empty and report.

import re
import sys

import pya


def def_outline(path):
    """Die area and the hardened blocks' placements from the DEF, in microns."""
    units = 1000
    die = None
    blocks = []
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = pya.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = re.match(r"\s*-\s+(\S+)\s+tru_lane\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    blocks.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units, match.group(4)))
    return die, blocks


def lef_size(path, macro):
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    return None


def geometry_box(cell, cache):
    """Bounding box of a cell's drawn shapes, texts left out."""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    layout = cell.layout()
    box = pya.DBox()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each():
            if not shape.is_text():
                box += shape.dbbox()
    for instance in cell.each_inst():
        child = geometry_box(layout.cell(instance.cell_index), cache)
        if not child.empty():
            box += child.transformed(instance.dcplx_trans)
    cache[cell.cell_index()] = box
    return box


def shape_count(cell):
    layout = cell.layout()
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    lines = []
    failures = []

    layout = pya.Layout()
    layout.read(gds)  # noqa: F821
    tops = [cell.name for cell in layout.top_cells()]
    lines.append(f"top cells: {tops}")
    if tops != [design_name]:  # noqa: F821
        failures.append(f"the GDS has top cells {tops}, not only {design_name}")  # noqa: F821
    top = layout.cell(design_name)  # noqa: F821
    lines.append(f"cells: {layout.cells()}")

    # Outline against the DEF's die
    die, placements = def_outline(def_file)  # noqa: F821
    # The kit's cells draw their wells and implants 23 nm past their outline,
    # so rows on the die's edge reach that far out of it. Pin texts are left out.
    box = geometry_box(top, {})
    overhang = max(die.left - box.left, die.bottom - box.bottom, box.right - die.right, box.top - die.top)
    lines.append(f"top bounding box {box}, DEF die {die}, overhang {overhang * 1000:.0f} nm")
    if overhang > 0.025:
        failures.append(f"the top's bounding box {box} reaches {overhang * 1000:.0f} nm outside the die {die}")
    if box.width() < die.width() - 0.05 or box.height() < die.height() - 0.05:
        failures.append(f"the top's bounding box {box} does not fill the die {die}")

    # Empty cells
    allowed = re.compile(allow_empty) if allow_empty else None  # noqa: F821
    for cell in layout.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                lines.append(f"empty cell {cell.name} (allowed)")
            else:
                failures.append(f"cell {cell.name} is empty")

    # The lane: its placements, and its content against its own GDS
    lane = layout.cell("tru_lane")
    if lane is None:
        failures.append("no tru_lane cell")
    else:
        found = sorted((round(instance.dcplx_trans.disp.x, 3), round(instance.dcplx_trans.disp.y, 3))
                       for instance in top.each_inst() if instance.cell_index == lane.cell_index())
        lines.append(f"tru_lane placed {len(found)} times, the DEF places {len(placements)}")
        if len(found) != len(placements) or len(placements) != 8:
            failures.append(f"tru_lane is placed {len(found)} times, the DEF places {len(placements)}")
        lane_box = lane.dbbox()
        for name, x, y, orient in placements:
            lines.append(f"  {name} at ({x}, {y}) {orient}")
            expected = (round(x - lane_box.left, 3), round(y - lane_box.bottom, 3))
            if orient != "N" or expected not in found:
                failures.append(f"{name} is not in the GDS at {expected} unrotated")
        size = lef_size(block_lef, "tru_lane")  # noqa: F821
        lines.append(f"tru_lane bounding box {lane_box}, LEF size {size}")
        if size and (abs(lane_box.width() - size[0]) > 0.01 or abs(lane_box.height() - size[1]) > 0.01):
            failures.append(f"tru_lane's bounding box {lane_box} differs from its LEF size {size}")

        own = pya.Layout()
        own.read(block_gds)  # noqa: F821
        own_lane = own.cell("tru_lane")
        figures = {
            "instances": (lane.child_instances(), own_lane.child_instances()),
            "shapes": (shape_count(lane), shape_count(own_lane)),
            "child cells": (len(list(lane.each_child_cell())), len(list(own_lane.each_child_cell()))),
        }
        for name, (merged, original) in figures.items():
            lines.append(f"tru_lane {name}: {merged} in the top GDS, {original} in the lane's GDS")
            if merged != original or merged == 0:
                failures.append(f"tru_lane {name}: {merged} in the top GDS against {original} in the lane's GDS")
        if lane_box != own_lane.dbbox():
            failures.append(f"tru_lane's bounding box {lane_box} differs from the lane's GDS {own_lane.dbbox()}")

    lines.append("cell list:")
    lines += sorted(f"  {cell.name}" for cell in layout.each_cell())
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("gds check: " + ("FAIL" if failures else "PASS"))
    with open(report, "w") as file:  # noqa: F821
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return len(failures)


sys.exit(1 if main() else 0)
