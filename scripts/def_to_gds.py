#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("out", help="GDS to write")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and block LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and blocks")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (black boxes)")
    args = parser.parse_args()

    # Read the layer map and the LEFs
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # Take each cell from its own layout where one is given
    macro_layouts = []
    for path in args.gds:
        print(f"def_to_gds: reading {path}")
        layout = db.Layout()
        layout.read(path)
        macro_layouts.append(layout)
    config.macro_layouts = macro_layouts
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    print(f"def_to_gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Refuse cells that stayed empty, but for those allowed
    allowed = re.compile(args.allow_empty)
    empty = []
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if child.is_empty() and not allowed.search(child.name):
            empty.append(child.name)
    if empty:
        print(f"def_to_gds: FAIL: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
        sys.exit(1)

    layout.write(args.out)
    print(f"def_to_gds: wrote {args.out}, top cell {top.name}, {top.child_cells()} cells")


if __name__ == "__main__":
    main()
