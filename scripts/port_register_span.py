#!/usr/bin/env python3
# =====================================================================
# port_register_span.py  Distance from output pins to their registers
# =====================================================================
"""For each output pin that matches a pattern, trace its net in a routed
DEF back through buffers and inverters to the register that drives it,
and measure the distance along the edge between that register and the
pin. The pin positions come from the routed DEF itself or from another
DEF of the same design (a floorplan with another pin order).

usage: port_register_span.py --routed ROUTED.def [--pins PINS.def] --pattern REGEX
"""

import argparse
import re
import statistics
import sys

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")


def section(text, name):
    match = re.search(r"\n" + name + r" \d+ ;(.*?)\nEND " + name, text, re.S)
    if not match:
        sys.exit(f"port_register_span: no {name} section")
    return [" ".join(item.split()) for item in match.group(1).split(";\n") if item.strip().startswith("-")]


def read_pins(text):
    pins = {}
    for item in section(text, "PINS"):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if place:
            pins[item.split()[1]] = (int(place.group(1)), int(place.group(2)))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--pins")
    parser.add_argument("--pattern", required=True)
    args = parser.parse_args()

    text = open(args.routed).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    for item in section(text, "COMPONENTS"):
        fields = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if place:
            cells[fields[1]] = (fields[2], int(place.group(1)), int(place.group(2)))
    drivers = {}
    inputs = {}
    port_nets = {}
    for item in section(text, "NETS"):
        name = item.split()[1]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+", 1)[0]):
            if inst == "PIN":
                port_nets[pin] = name
            elif pin in ("Y", "Q", "QN"):
                drivers[name] = inst
            elif pin == "A":
                inputs[inst] = name
    positions = read_pins(open(args.pins).read() if args.pins else text)
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    spans = []
    unresolved = []
    for pin, net in sorted(port_nets.items()):
        if not re.fullmatch(args.pattern, pin):
            continue
        inst = drivers.get(net)
        for _ in range(20):
            if inst is None or REGISTER.match(cells[inst][0]) or not PASS_THROUGH.match(cells[inst][0]):
                break
            inst = drivers.get(inputs.get(inst))
        if inst is None or not REGISTER.match(cells[inst][0]) or pin not in positions:
            unresolved.append(pin)
            continue
        x, y = positions[pin]
        along_x = min(y - die[1], die[3] - y) < min(x - die[0], die[2] - x)
        offset = abs(cells[inst][1] - x) if along_x else abs(cells[inst][2] - y)
        spans.append(offset / dbu)
    if not spans:
        sys.exit("port_register_span: no pin traced to a register")
    spans.sort()
    print(f"port_register_span: {len(spans)} pins traced, {len(unresolved)} not traced to a register")
    print(f"port_register_span: along-edge distance pin to register: mean {statistics.mean(spans):.1f} um, "
          f"median {statistics.median(spans):.1f} um, 95th percentile {spans[int(0.95 * (len(spans) - 1))]:.1f} um, "
          f"max {spans[-1]:.1f} um, {sum(1 for s in spans if s > 20)} over 20 um")
    return 1 if unresolved else 0


if __name__ == "__main__":
    sys.exit(main())
