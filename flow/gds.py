#!/usr/bin/env python3
"""GDS merge"""
import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map. The LEF list is given in full and nothing is read from the
    # DEF's folder, because the technology file's own LEF paths count from wherever the DEF lies.
    print(f"gds: reading {args.def_file}")
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: top cell {top.name}")

    # Replace each cell's abstract by its layout from the kit
    merge = kdb.LoadLayoutOptions()
    merge.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        print(f"gds: merging {path}")
        layout.read(path, merge)

    # Drop the kit's cells that the design does not place
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(index, -1)

    # Check that every placed cell has a layout from the kit, or may have none. The DEF's vias are cells
    # named VIA_*.
    kit_cells = set()
    for path in args.gds:
        cells = kdb.Layout()
        cells.read(path)
        kit_cells.update(cell.name for cell in cells.each_cell())
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in kit_cells or cell.name.startswith("VIA_"):
            continue
        if allowed and allowed.fullmatch(cell.name):
            cell.clear()
            print(f"gds: {cell.name} has no layout and stays empty")
            continue
        missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")
    print(f"gds: {len(layout.top_cells())} top cell, {len(top.called_cells())} cells below it")

    # Write the merged layout
    layout.write(args.output)
    print(f"gds: wrote {args.output}")


if __name__ == "__main__":
    main()
