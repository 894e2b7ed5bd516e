#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and blocks.

usage: merge_gds.py OUT.gds DEF LYT --lef LEF.. --gds GDS.. [--empty REGEX]

The DEF is read with the LEFs, whose cells come in empty where the LEF
names an outside layout. Each GDS then fills the cells of its names. A
cell still empty at the end is an error unless its name matches REGEX.
"""
import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("def_file")
    parser.add_argument("technology")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="^$")
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells already drawn, such as a block's own copy of a library cell,
    # are overwritten with the same layout from the later file.
    for path in args.gds:
        cell_options = kdb.LoadLayoutOptions()
        cell_options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, cell_options)

    # library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
    missing = [name for name in empty if not re.search(args.empty, name)]
    if missing:
        sys.exit(f"merge_gds: no layout for {' '.join(sorted(missing))}")
    if empty:
        print(f"merge_gds: left empty, as allowed: {' '.join(sorted(empty))}")

    layout.write(args.output)
    print(f"merge_gds: {args.output} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
