#!/usr/bin/env python3
# GDS merge

import argparse
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells and blocks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="blocks first, then cell libraries")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # read the DEF over its LEF views
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {arguments.top} in {arguments.def_file}")
    print(f"gds_merge: read {arguments.def_file}", flush=True)

    # empty the abstract cells, keeping the vias that the DEF made
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # gather each cell once, the first file that defines it winning, so that
    # the cells inside a block are not drawn twice
    library = db.Layout()
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in arguments.gds:
        library.read(path, skip)
        print(f"gds_merge: read {path}", flush=True)
    with tempfile.TemporaryDirectory() as folder:
        joined = str(Path(folder) / "cells.gds")
        library.write(joined)
        layout.read(joined)

    # copy the top level and all below it into a clean layout
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)

    # report cells without a layout and cells that nothing places
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"gds_merge: cell {cell.name} has no layout")
            errors += 1
        elif cell.is_empty():
            print(f"gds_merge: cell {cell.name} has no layout, as allowed")
        if cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"gds_merge: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds_merge: {errors} faults, nothing written")

    result.write(arguments.out)
    print(f"gds_merge: wrote {arguments.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
