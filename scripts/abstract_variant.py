#!/usr/bin/env python3
# =====================================================================
# abstract_variant.py  Trial copies of the partition abstract
# =====================================================================
"""Write a trial copy of the partition's abstract LEF for top-level runs.

--open-band LAYER:DEPTH  takes DEPTH um off the layer's obstruction at the
                         pin edge (the north edge in R0), as a partition
                         that leaves that band free would show it
--resize W:H             gives the outline W x H um; pins keep their y
                         offset from their edge and move in x in
                         proportion, on a 0.144 um step so that they stay
                         on the M3 and M5 grids; the M6 supply straps
                         keep their pitch and span the new width

The copy is for global-route trials only: the partition itself is not
laid out to match it.
"""

import argparse
import re
import sys

PIN_STEP = 0.144


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--open-band", action="append", default=[])
    parser.add_argument("--resize")
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        sys.exit("abstract_variant: no SIZE line")
    width, height = float(size.group(1)), float(size.group(2))
    new_width, new_height = width, height
    if args.resize:
        new_width, new_height = (float(value) for value in args.resize.split(":"))
    bands = {}
    for band in args.open_band:
        layer, depth = band.split(":")
        bands[layer] = float(depth)

    lines = []
    pin = None
    layer = None
    rects = 0
    for line in text.split("\n"):
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*OBS\b", line):
            pin = "OBS"
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"(\s*)RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if match:
            rects += 1
            indent = match.group(1)
            x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
            if pin in ("VDD", "VSS"):
                if y2 > new_height - 0.05:
                    continue
                x1 = 0.0 if x1 < 1.0 else new_width - (width - x1)
                x2 = new_width if x2 > width - 1.0 else x2
            elif pin == "OBS":
                x2, y2 = new_width, new_height - bands.get(layer, 0.0)
            else:
                shift = round((new_width / width - 1.0) * (x1 + x2) / 2 / PIN_STEP) * PIN_STEP
                x1, x2 = x1 + shift, x2 + shift
                if y1 > height / 2:
                    y1, y2 = y1 - (height - new_height), y2 - (height - new_height)
            line = f"{indent}RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"
        line = line.replace(f"SIZE {size.group(1)} BY {size.group(2)}", f"SIZE {new_width:g} BY {new_height:g}")
        lines.append(line)
    if rects == 0:
        sys.exit("abstract_variant: no RECT lines read")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"abstract_variant: {args.out} {new_width:g} x {new_height:g} um, bands open {bands or 'none'}")


if __name__ == "__main__":
    main()
