"""Stream a routed DEF to GDS, with the cells' and the hardened blocks' own layouts."""

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the standard cells")
    parser.add_argument("--block", action="append", default=[], help="layouts of hardened blocks, which replace their abstracts")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    # The technology file names its LEF relative to its own folder, and a DEF read from elsewhere
    # would then lose its vias with a warning only, so every LEF is given by its full path.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.def_file}")

    # the abstracts of cells and blocks make way for their layouts; vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)
    # A block's vias may share a name with the top's and differ in shape, so they are renamed
    # before the block's layout replaces its abstract.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.block:
        block = db.Layout()
        block.read(path)
        block_name = block.top_cell().name
        for cell in block.each_cell():
            if cell.name.startswith("VIA_"):
                block.rename_cell(cell.cell_index(), f"{block_name}_{cell.name}")
        renamed = os.path.join(os.path.dirname(os.path.abspath(arguments.out)), f"{block_name}_renamed.gds")
        block.write(renamed)
        layout.read(renamed, block_options)

    # the top alone, without the libraries' unused cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    errors = 0
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in merged.each_cell():
        if cell.name == arguments.top:
            continue
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} stays empty")
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"gds: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} faults, nothing written")

    merged.write(arguments.out)
    print(f"gds: wrote {arguments.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
