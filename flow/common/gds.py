"""Streams a routed DEF to GDS with the kit's layer map, and puts in the cells'
and macros' own layouts, each kept as an instance of its cell."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELLS WITHOUT LAYOUT
    # A cell that none of the layouts holds would stream as an empty box.
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            empty.append(cell.name)
    if empty:
        sys.exit(f"GDS: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

    layout.write(args.out)
    print(f"GDS: {top.name} with {len(top.called_cells())} cells written to {args.out}")


if __name__ == "__main__":
    main()
