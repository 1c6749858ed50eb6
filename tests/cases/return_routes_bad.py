#!/usr/bin/env python3
# =====================================================================
# return_routes_bad.py  Small routed layouts for the return-route measure
# =====================================================================
"""Writes a small technology, its cells and four routed DEF files.

One partition (adm_bank) drives three return bits, each through one
buffer to two select cells 20 um either side of the pin's x and 60 um
above its edge. In straight.def every route is the shortest, so each
bit's ratio is 1.00. In zigzag.def the branch of rsp_data[1] to its east
sink runs 80 um east and back 60 um, so that bit's paths sum to 280 um
over 160 um of distance (1.75). In open.def the east branch of rsp_valid
has no wire, unrouted.def has no wiring at all, unconnected.def has the
partition with none of its pins on a net, and no_partition.def has the
cells and wires but no partition.
"""

import argparse
import os

DBU = 1000
BANK_ORIGIN = (50.0, 50.0)
BANK_SIZE = (50.0, 20.0)
BITS = {"rsp_data[0]": 10.0, "rsp_data[1]": 20.0, "rsp_valid": 30.0}
ZIGZAG = "rsp_data[1]"
OPEN = "rsp_valid"


def um(value):
    return round(value * DBU)


def tech_lef():
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;",
             "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS", ""]
    for index in range(1, 5):
        direction = "HORIZONTAL" if index % 2 == 0 else "VERTICAL"
        lines += [f"LAYER M{index}", "  TYPE ROUTING ;", f"  DIRECTION {direction} ;",
                  "  WIDTH 0.018 ;", "  PITCH 0.036 ;", f"END M{index}", ""]
        if index < 4:
            lines += [f"LAYER V{index}", "  TYPE CUT ;", f"END V{index}", ""]
    for index in range(1, 4):
        name = f"VIA{index}{index + 1}"
        lines += [f"VIA {name} DEFAULT",
                  f"  LAYER M{index} ;", "    RECT -0.009 -0.009 0.009 0.009 ;",
                  f"  LAYER V{index} ;", "    RECT -0.009 -0.009 0.009 0.009 ;",
                  f"  LAYER M{index + 1} ;", "    RECT -0.009 -0.009 0.009 0.009 ;",
                  f"END {name}", ""]
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


def cells_lef():
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", ""]
    for name, inputs in (("BUFx2_TEST", ["A"]), ("AOI22xp33_TEST", ["A1"])):
        lines += [f"MACRO {name}", "  CLASS CORE ;", "  ORIGIN 0 0 ;", "  SIZE 1 BY 1 ;"]
        for pin, direction, x in ((inputs[0], "INPUT", 0.2), ("Y", "OUTPUT", 0.7)):
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                      "      LAYER M1 ;", f"        RECT {x} 0.4 {x + 0.1} 0.6 ;", "    END", f"  END {pin}"]
        lines += ["  OBS", "    LAYER M1 ;", "      RECT 0.4 0.1 0.6 0.9 ;", "  END", f"END {name}", ""]
    width, height = BANK_SIZE
    lines += ["MACRO adm_bank", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width} BY {height} ;"]
    for pin, x in list(BITS.items()) + [("req_ready", 40.0)]:
        lines += [f"  PIN {pin}", "    DIRECTION OUTPUT ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M3 ;", f"        RECT {x - 0.009} {height - 0.04} {x + 0.009} {height} ;",
                  "    END", f"  END {pin}"]
    lines += [f"END adm_bank", "", "END LIBRARY"]
    return "\n".join(lines) + "\n"


class Route:
    """Wires of one net, M2 for horizontal and M3 for vertical runs."""

    def __init__(self):
        self.entries = []

    def wire(self, points, start_layer, end_layer):
        layers = ["M2" if a[1] == b[1] else "M3" for a, b in zip(points, points[1:])]
        self.stack(points[0], start_layer, layers[0])
        for (a, b), layer in zip(zip(points, points[1:]), layers):
            self.entries.append(f"{layer} ( {um(a[0])} {um(a[1])} ) ( {um(b[0])} {um(b[1])} )")
        for point, before, after in zip(points[1:-1], layers, layers[1:]):
            self.stack(point, before, after)
        self.stack(points[-1], layers[-1], end_layer)

    def stack(self, point, first, second):
        low, high = sorted((int(first[1]), int(second[1])))
        for index in range(low, high):
            self.entries.append(f"M{index} ( {um(point[0])} {um(point[1])} ) VIA{index}{index + 1}")

    def text(self):
        if not self.entries:
            return ""
        return "\n      + ROUTED " + "\n      NEW ".join(self.entries)


def design(routed, partition, zigzag, open_branch=False, connected=True):
    bank_x, bank_y = BANK_ORIGIN
    edge = bank_y + BANK_SIZE[1]
    components = []
    nets = []
    if partition:
        components.append(f"    - u_bank0 adm_bank + FIXED ( {um(bank_x)} {um(bank_y)} ) N ;")
    for index, (pin, offset) in enumerate(BITS.items()):
        x = bank_x + offset
        buffer_name = f"rebuffer{index}"
        sinks = [(f"u_return0_sel{index}", x - 20.0), (f"u_return1_sel{index}", x + 20.0)]
        # cell origins put pin A at (x, 100) and Y at (x + 0.5, 100)
        components.append(f"    - {buffer_name} BUFx2_TEST + PLACED ( {um(x - 0.25)} {um(99.5)} ) N ;")
        for name, sink_x in sinks:
            components.append(f"    - {name} AOI22xp33_TEST + PLACED ( {um(sink_x - 0.25)} {um(129.5)} ) N ;")

        first = Route()
        second = Route()
        if routed:
            first.wire([(x, edge - 0.01), (x, 100.0)], "M3", "M1")
            output = x + 0.5
            second.wire([(output, 100.0), (output, 130.0), (x - 20.0, 130.0)], "M1", "M1")
            if zigzag and pin == ZIGZAG:
                second.wire([(output, 100.0), (output, 115.0), (x + 80.0, 115.0), (x + 80.0, 130.0),
                             (x + 20.0, 130.0)], "M1", "M1")
            elif not (open_branch and pin == OPEN):
                second.wire([(output, 130.0), (x + 20.0, 130.0)], "M2", "M1")
        source = f"( u_bank0 {pin} ) " if partition and connected else ""
        nets.append(f"    - bank_{index} {source}( {buffer_name} A ) + USE SIGNAL{first.text()} ;")
        loads = " ".join(f"( {name} A1 )" for name, _ in sinks)
        nets.append(f"    - select_{index} ( {buffer_name} Y ) {loads} + USE SIGNAL{second.text()} ;")

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN return_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 200000 ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             "PINS 0 ;", "END PINS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the LEF and DEF files")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    files = {
        "tech.lef": tech_lef(),
        "cells.lef": cells_lef(),
        "straight.def": design(routed=True, partition=True, zigzag=False),
        "zigzag.def": design(routed=True, partition=True, zigzag=True),
        "open.def": design(routed=True, partition=True, zigzag=False, open_branch=True),
        "unrouted.def": design(routed=False, partition=True, zigzag=False),
        "unconnected.def": design(routed=True, partition=True, zigzag=False, connected=False),
        "no_partition.def": design(routed=True, partition=False, zigzag=False),
    }
    for name, text in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
    print(f"cases: {', '.join(files)} written to {args.out}")


if __name__ == "__main__":
    main()
