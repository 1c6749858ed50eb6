#!/usr/bin/env python3
# =====================================================================
# guide_counts.py  Route-guide counts across lines of the top
# =====================================================================
"""Counts the nets whose global-route guides cross a line, per layer.

A line is either vertical (x = value, a y range) or horizontal
(y = value, an x range); a net counts once per layer on which one of its
guide boxes spans the line inside the range.
"""

import argparse
import collections
import re
import sys


def read_guides(path):
    guides = collections.defaultdict(list)
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line == "(":
                continue
            if line == ")":
                net = None
                continue
            fields = line.split()
            if len(fields) == 1 and net is None:
                net = fields[0]
                continue
            if len(fields) != 5 or net is None:
                sys.exit(f"guide_counts: line {number} of {path} not understood: {line}")
            x1, y1, x2, y2 = (int(value) for value in fields[:4])
            guides[net].append((x1, y1, x2, y2, fields[4]))
    if not guides:
        sys.exit(f"guide_counts: no guides in {path}")
    return guides


def parse_line(text, dbu):
    match = re.fullmatch(r"(x|y)=([\d.]+):([\d.]+)-([\d.]+)(?::(\w+))?", text)
    if not match:
        sys.exit(f"guide_counts: line '{text}' is not x=V:LOW-HIGH or y=V:LOW-HIGH[:NAME]")
    axis, value, low, high, name = match.groups()
    return axis, round(float(value) * dbu), round(float(low) * dbu), round(float(high) * dbu), name or text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("lines", nargs="+", help="x=V:LOW-HIGH[:NAME] or y=V:LOW-HIGH[:NAME] in um")
    args = parser.parse_args()

    guides = read_guides(args.guides)
    layers = sorted({box[4] for boxes in guides.values() for box in boxes})
    print(f"{'line':24s} " + " ".join(f"{layer:>6s}" for layer in layers) + f" {'nets':>7s}")
    for text in args.lines:
        axis, value, low, high, name = parse_line(text, args.dbu)
        counts = collections.Counter()
        nets = 0
        for boxes in guides.values():
            crossed = set()
            for x1, y1, x2, y2, layer in boxes:
                if axis == "x" and x1 < value < x2 and y2 > low and y1 < high:
                    crossed.add(layer)
                if axis == "y" and y1 < value < y2 and x2 > low and x1 < high:
                    crossed.add(layer)
            counts.update(crossed)
            nets += bool(crossed)
        print(f"{name:24s} " + " ".join(f"{counts[layer]:6d}" for layer in layers) + f" {nets:7d}")


if __name__ == "__main__":
    main()
