#!/usr/bin/env python3
# =====================================================================
# pin_order.py  Pin order of a level from its DEF
# =====================================================================
"""Write the pin order of a laid-out level: one row a pin, by edge and
position along it (west and east edges from south to north, north and
south edges from west to east), with layer and centre in um."""

import argparse
import csv
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not (units and die and section):
        sys.exit(f"pin_order: {path} has no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    pins = []
    for entry in section.group(2).split(";\n"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (layer and place):
            sys.exit(f"pin_order: pin {name} has no layer shape or placement")
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 2 * dbu:
            sys.exit(f"pin_order: pin {name} at ({x}, {y}) is not on the die edge")
        pins.append((edge, name, layer.group(1), x / dbu, y / dbu))
    declared = int(section.group(1))
    if not pins:
        sys.exit(f"pin_order: no signal pins read from {path}")
    return pins, declared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins, declared = read_pins(args.def_path)
    edges = ["north", "east", "south", "west"]
    pins.sort(key=lambda pin: (edges.index(pin[0]), pin[3] if pin[0] in ("north", "south") else pin[4], pin[1]))
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "index", "pin", "layer", "x_um", "y_um"])
        index = {}
        for edge, name, layer, x, y in pins:
            index[edge] = index.get(edge, -1) + 1
            writer.writerow([edge, index[edge], name, layer, f"{x:.3f}", f"{y:.3f}"])
    counts = ", ".join(f"{edge} {sum(1 for pin in pins if pin[0] == edge)}" for edge in edges)
    print(f"pin_order: {len(pins)} signal pins of {declared} ({counts}) in {args.out}")


if __name__ == "__main__":
    main()
