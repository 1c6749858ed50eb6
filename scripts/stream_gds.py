#!/usr/bin/env python3
# =====================================================================
# stream_gds.py  Routed DEF to GDS with the cells' own layouts
# =====================================================================
"""Stream a routed DEF to GDS.

usage: stream_gds.py --def ROUTED.def --tech KIT.lyt --lef FILE [--lef FILE ..]
                     --gds CELLS.gds [--gds ..] [--black-box REGEX ..] --out OUT.gds

The DEF is read with the layer map of the KLayout technology file and
the LEF files given here, whose paths count from the current folder.
Every cell that the DEF places keeps its instance; its content is then
replaced by its layout from the GDS files. A cell matched by a black-box
pattern is left empty, as a macro without layout. A placed cell that has
neither a layout nor a black-box pattern stops the script (exit 1).
"""

import argparse
import os
import re
import sys

import klayout.db as db


def read_def(def_file, tech_file, lef_files):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    via_prefix = config.via_cellname_prefix
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout, via_prefix


def read_cells(gds_files):
    library = db.Layout()
    for path in gds_files:
        library.read(path)
    return library


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout, via_prefix = read_def(args.def_file, args.tech, args.lef)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"stream: the DEF gives {len(tops)} top cells, expected one", file=sys.stderr)
        return 1
    top = tops[0]
    library = read_cells(args.gds)
    black_boxes = [re.compile(pattern) for pattern in args.black_box]

    # Placed masters are the cells that the top instantiates directly;
    # vias are cells too, but keep the geometry that the DEF gave them
    placed = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        placed[cell.name] = cell
    copied = 0
    emptied = []
    missing = []
    for name, cell in sorted(placed.items()):
        if via_prefix and name.startswith(via_prefix):
            continue
        source = library.cell(name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            copied += 1
        elif any(pattern.fullmatch(name) for pattern in black_boxes):
            cell.clear()
            emptied.append(name)
        else:
            missing.append(name)

    if missing:
        print(f"stream: no layout for {len(missing)} placed cells: {' '.join(missing[:10])}", file=sys.stderr)
        return 1

    layout.cleanup()
    # No dates in the library and structure headers, so that the same
    # layout streams to the same bytes and content sums stay valid
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"stream: {args.out} with {copied} cell layouts, {len(emptied)} black boxes ({' '.join(emptied)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
