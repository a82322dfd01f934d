"""Stream a routed DEF to GDS, with the cells' own layouts merged in from the kit's GDS files.

usage: def2gds.py --def FINAL.def --tech KIT.lyt --lef TECH.lef --lef CELLS.lef ... \
           --gds CELLS.gds ... [--allow-empty REGEX] --out FINAL.gds
"""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="masters that may stay without a layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def same_drawing(layout, first, second):
    if first.bbox() != second.bbox() or first.child_cells() != second.child_cells():
        return False
    for layer in layout.layer_indexes():
        if first.shapes(layer).size() != second.shapes(layer).size():
            return False
    return True


def main():
    arguments = parse_arguments()

    # The technology file names its LEF relative to the DEF's folder, and a DEF streamed from
    # elsewhere would lose its vias with only a warning, so every LEF is given by its full path.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"def2gds: expected one top cell, found {[cell.name for cell in top_cells]}")
    top = top_cells[0]

    # masters drawn from LEF are emptied and take the kit's layouts
    macros = macro_names(arguments.lef)
    masters = {cell.name: cell for cell in layout.each_cell() if cell.name in macros}
    vias = [cell.name for cell in layout.each_cell() if cell.name not in macros and cell.name != top.name]
    if not vias:
        sys.exit("def2gds: the DEF brought no via cells, so its LEF was not read")
    for cell in masters.values():
        cell.clear()

    found = set()
    for gds in arguments.gds:
        library = db.Layout()
        library.read(gds)
        for name, cell in masters.items():
            if name not in found and library.has_cell(name):
                cell.copy_tree(library.cell(name))
                found.add(name)

    # A block's own GDS brings its cells and vias again, which KLayout renames (NAME$1). Each copy
    # that matches the cell of its name takes that cell's place, so every cell is drawn once.
    replacements = {}
    for cell in layout.each_cell():
        match = re.fullmatch(r"(.+)\$\d+", cell.name)
        if match and layout.has_cell(match.group(1)):
            original = layout.cell(match.group(1))
            if same_drawing(layout, cell, original):
                replacements[cell.cell_index()] = original.cell_index()
    parents = {parent for index in replacements for parent in layout.cell(index).each_parent_cell()}
    for parent in parents:
        for instance in list(layout.cell(parent).each_inst()):
            if instance.cell_index in replacements:
                instance.cell_index = replacements[instance.cell_index]
    for index in replacements:
        layout.delete_cell(index)
    merged = len(replacements)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = sorted(set(masters) - found)
    empty = [name for name in missing if allowed and allowed.fullmatch(name)]
    unexpected = [name for name in missing if name not in empty]
    for name in empty:
        print(f"def2gds: {name} has no layout and stays an empty black box")
    if unexpected:
        sys.exit(f"def2gds: no layout for {', '.join(unexpected)}")

    layout.write(arguments.out)
    print(f"def2gds: {len(found)} masters from GDS, {len(empty)} empty, {len(vias)} via cells, "
          f"{merged} repeated cells merged; "
          f"wrote {arguments.out} with top cell {top.name}")


if __name__ == "__main__":
    main()
