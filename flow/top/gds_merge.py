# Top GDS: the final DEF streamed with the cells' layouts and the lanes' full layout
#
# Run by KLayout with -rd for tech_file, in_def, design_name, cell_gds, block_gds,
# allow_empty and out_file.

import re
import sys

import pya


def read_top(tech_file, in_def, design_name):
    tech = pya.Technology()
    tech.load(tech_file)
    layout = pya.Layout()
    layout.read(in_def, tech.load_layout_options)
    top = layout.cell(design_name)
    # The DEF reader gives every LEF macro a cell of its abstract. Those are
    # emptied to take the real layouts; the vias that it made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    return layout, top


def add_block(layout, path):
    """Reads a hardened block's GDS beside the top. The block's layout takes
    the place of its emptied abstract, its own vias keep their cells under new
    names, and its copies of the standard cells give way to those read before."""
    before = {cell.name for cell in layout.each_cell()}
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
    layout.read(path, options)
    replacements = {}
    blocks = []
    for cell in list(layout.each_cell()):
        if cell.name in before or "$" not in cell.name:
            continue
        original = layout.cell(cell.name.split("$")[0])
        if original is None:
            continue
        if original.is_empty() and original.child_instances() == 0:
            replacements[original.cell_index()] = cell.cell_index()
            blocks.append((original.name, cell))
        elif same_cell(original, cell):
            replacements[cell.cell_index()] = original.cell_index()
    for cell in list(layout.each_cell()):
        for instance in list(cell.each_inst()):
            if instance.cell_index in replacements:
                instance.cell_index = replacements[instance.cell_index]
    for old in replacements:
        layout.delete_cell(old)
    for name, cell in blocks:
        cell.name = name
    return [name for name, cell in blocks]


def same_cell(first, second):
    return first.bbox() == second.bbox() and count_shapes(first) == count_shapes(second)


def count_shapes(cell):
    layout = cell.layout()
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    layout, top = read_top(tech_file, in_def, design_name)  # noqa: F821
    for path in cell_gds.split():  # noqa: F821
        layout.read(path)
    merged = []
    for path in block_gds.split():  # noqa: F821
        merged += add_block(layout, path)
    print(f"blocks merged: {merged}")

    # The top and what it holds, in a layout of its own
    final = pya.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(design_name)
    final_top.copy_tree(layout.cell(design_name))

    errors = 0
    allowed = re.compile(allow_empty) if allow_empty else None  # noqa: F821
    for cell in final.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"empty cell {cell.name}, allowed")
            else:
                print(f"ERROR: cell {cell.name} has no layout")
                errors += 1
        if cell.name.split("$")[0] != cell.name and not cell.name.startswith("VIA_"):
            print(f"renamed cell {cell.name}")
    final.write(out_file)  # noqa: F821
    return errors


sys.exit(1 if main() else 0)
