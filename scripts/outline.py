#!/usr/bin/env python3
# =====================================================================
# outline.py  Outline that a utilization target gives a laid-out level
# =====================================================================
"""Measure a level's cell and block areas and size its outline.

usage: outline.py --def LEVEL.def --rules LEVEL.rules.json --target PCT
                  --basis {all,free} [--width UM | --aspect W_OVER_H]

The cell area counts standard cells and taps, and leaves out fill and
decap cells (class CORE SPACER in the LEF). The block area counts the
components of class BLOCK.

basis all   the target is cells and blocks over the core, the rule that
            the floorplan check applies to a partition
basis free  the target is cells over the core less the blocks, the top's
            own logic over the area that its partitions and SRAMs leave

With --width the outline keeps that width and the height follows; with
--aspect it keeps that ratio. A DEF or LEF that gives no area stops the
script (exit 2).
"""

import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, box_of, expand, read_def, read_lefs  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--basis", choices=["all", "free"], required=True)
    shape = parser.add_mutually_exclusive_group(required=True)
    shape.add_argument("--width", type=float)
    shape.add_argument("--aspect", type=float)
    args = parser.parse_args()

    try:
        rules = json.load(open(args.rules))
        cells = read_lefs([expand(path) for path in rules["lefs"]])
        layout = read_def(args.def_path)
        cell_area = 0.0
        block_area = 0.0
        fill = 0
        for component in layout["components"].values():
            master = cells.get(component["master"])
            box = box_of(component, cells)
            if master is None or box is None:
                raise InputError(f"no LEF size or place for {component['master']}")
            area = (box[2] - box[0]) * (box[3] - box[1])
            if master["class"] == "BLOCK":
                block_area += area
            elif master["class"] == "CORE" and master.get("spacer"):
                fill += 1
            else:
                cell_area += area
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"ERROR outline: {error}")
        return 2
    if cell_area <= 0.0:
        print("ERROR outline: the DEF places no standard cell")
        return 2

    if args.basis == "all":
        area = (cell_area + block_area) / (args.target / 100.0)
    else:
        area = cell_area / (args.target / 100.0) + block_area
    if args.width:
        width = args.width
        height = area / width
    else:
        height = math.sqrt(area / args.aspect)
        width = area / height
    print(f"outline: {layout['design']} cells {cell_area:.0f} um2, blocks {block_area:.0f} um2, "
          f"{args.target:.0f}% ({args.basis}) gives {area:.0f} um2, {width:.2f} x {height:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
