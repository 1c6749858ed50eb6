#!/usr/bin/env python3
# =====================================================================
# return_routes.py  Routed length of the partitions' return nets
# =====================================================================
"""Routed length of each partition return bit against its distance.

Every output pin rsp_* of a partition is followed from its net through
buffers and inverters (masters BUF*, INV*, HB* and CKINV*) to the first
other cells, the sinks. For each sink, the routed path is the shortest
way through the wiring of each net along the way, from the driving pin
to the next cell's pin, and the distance is the Manhattan distance from
the partition pin to the sink pin. A bit's ratio is the sum of its sinks'
paths over the sum of their distances, so a near sink weighs less than a
far one. The hop ratio takes the Manhattan steps from pin to pin in
place of the routed path, which separates the buffers' placement from
the router's detours. The tree length is every wire of every net of the
bit, and the HPWL the half perimeter of the partition pin and its sinks.
Via-only and patch entries count zero.
"""

import argparse
import collections
import csv
import heapq
import math
import re
import sys

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def fail(message):
    sys.exit(f"return_routes: {message}")


# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.directions = {}


def read_lef(path, macros, layers, vias):
    macro = None
    pin = None
    via = None
    layer = None
    shape_layer = None
    block = None
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            word = fields[0]
            if block is not None:
                if word == "END" and fields[1:2] == [block]:
                    block = None
                continue
            if macro is None and via is None and layer is None:
                if word in BLOCKS:
                    block = fields[1] if BLOCKS[word] and len(fields) > 1 else word
                elif word == "MACRO":
                    macro = Macro(fields[1])
                    macros[macro.name] = macro
                elif word == "VIA" and len(fields) > 1:
                    via = fields[1]
                    vias[via] = []
                elif word == "LAYER" and len(fields) > 1:
                    layer = fields[1]
                continue
            if layer is not None:
                if word == "TYPE":
                    layers[layer] = fields[1]
                elif word == "END" and len(fields) > 1 and fields[1] == layer:
                    layer = None
                continue
            if via is not None:
                if word == "LAYER":
                    vias[via].append(fields[1])
                elif word == "END" and len(fields) > 1 and fields[1] == via:
                    via = None
                continue
            if pin is not None:
                if word == "DIRECTION":
                    macro.directions[pin] = fields[1]
                elif word == "LAYER":
                    shape_layer = fields[1]
                elif word in ("RECT", "POLYGON"):
                    values = lef_numbers(fields[1:])
                    xs, ys = values[0::2], values[1::2]
                    macro.pins[pin].append((shape_layer, min(xs), min(ys), max(xs), max(ys)))
                elif word == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                continue
            if word == "SIZE":
                macro.size = (float(fields[1]), float(fields[3]))
            elif word == "ORIGIN":
                macro.origin = (float(fields[1]), float(fields[2]))
            elif word == "PIN":
                pin = fields[1]
                macro.pins[pin] = []
            elif word == "OBS":
                pin = None
                skip_obs(handle)
            elif word == "END" and len(fields) > 1 and fields[1] == macro.name:
                macro = None


# Top-level LEF blocks that hold no pin, layer or via of interest; True
# where the block ends with its own name
BLOCKS = {"VIARULE": True, "SITE": True, "NONDEFAULTRULE": True, "UNITS": False,
          "PROPERTYDEFINITIONS": False, "SPACING": False, "NOISETABLE": False,
          "CORRECTIONTABLE": False, "ARRAY": True, "BEGINEXT": False}


def lef_numbers(fields):
    values = []
    position = 0
    while position < len(fields):
        word = fields[position]
        if word == "MASK":
            position += 2
            continue
        if word in (";", "ITERATE"):
            break
        values.append(float(word))
        position += 1
    return values


def skip_obs(handle):
    for line in handle:
        if line.split()[:1] == ["END"]:
            return


def place_point(x, y, width, height, orient):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    return height - y, width - x


def place_rect(rect, macro, location, orient, dbu):
    layer, x1, y1, x2, y2 = rect
    width, height = macro.size
    ox, oy = macro.origin
    corners = [place_point(x + ox, y + oy, width, height, orient) for x, y in ((x1, y1), (x2, y2))]
    xs = [location[0] + round(x * dbu) for x, _ in corners]
    ys = [location[1] + round(y * dbu) for _, y in corners]
    return layer, min(xs), min(ys), max(xs), max(ys)


# ---------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------
class Design:
    def __init__(self):
        self.dbu = None
        self.components = {}
        self.ports = {}
        self.vias = {}
        self.nets = {}
        self.net_of = {}
        self.routed_nets = 0


def statements(lines, start):
    text = []
    for index in range(start, len(lines)):
        line = lines[index].strip()
        if line.startswith("END "):
            if text:
                fail(f"statement before line {index + 1} is not closed")
            return index
        if not line:
            continue
        text.append(line)
        if line.endswith(";"):
            yield " ".join(text)
            text = []
    fail("section has no END")


def read_def(path):
    design = Design()
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    count = len(lines)
    sections = set()
    while index < count:
        line = lines[index].strip()
        index += 1
        if line.startswith("UNITS DISTANCE MICRONS"):
            design.dbu = int(line.split()[3])
        elif line.startswith("VIAS "):
            sections.add("VIAS")
            index = read_def_vias(lines, index, design)
        elif line.startswith("COMPONENTS "):
            sections.add("COMPONENTS")
            index = read_components(lines, index, design)
        elif line.startswith("PINS "):
            sections.add("PINS")
            index = read_ports(lines, index, design)
        elif line.startswith("NETS "):
            sections.add("NETS")
            index = read_nets(lines, index, design)
    if design.dbu is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            fail(f"{path} has no {section} section")
    return design


def read_def_vias(lines, index, design):
    name = None
    for index in range(index, len(lines)):
        fields = lines[index].split()
        if not fields:
            continue
        if fields[0] == "END":
            return index + 1
        if fields[0] == "-":
            name = fields[1]
            design.vias[name] = []
        if name is None:
            continue
        for position, word in enumerate(fields):
            if word == "+" and position + 1 < len(fields) and fields[position + 1] in ("RECT", "POLYGON"):
                design.vias[name].append(fields[position + 2])
            elif word == "+" and position + 1 < len(fields) and fields[position + 1] == "LAYERS":
                design.vias[name].extend(fields[position + 2:position + 5])
    fail("VIAS has no END")


PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_components(lines, index, design):
    iterator = statements(lines, index)
    while True:
        try:
            text = next(iterator)
        except StopIteration as stop:
            return stop.value + 1
        fields = text.split()
        if fields[0] != "-":
            fail(f"component statement not understood: {text[:80]}")
        match = PLACEMENT.search(text)
        location = (int(match.group(1)), int(match.group(2))) if match else None
        orient = match.group(3) if match else None
        design.components[fields[1]] = (fields[2], location, orient)


PORT_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_ports(lines, index, design):
    iterator = statements(lines, index)
    while True:
        try:
            text = next(iterator)
        except StopIteration as stop:
            return stop.value + 1
        fields = text.split()
        placement = PLACEMENT.search(text)
        shape = PORT_LAYER.search(text)
        if not placement:
            continue
        x, y = int(placement.group(1)), int(placement.group(2))
        if shape:
            layer = shape.group(1)
            x1, y1, x2, y2 = (int(value) for value in shape.group(2, 3, 4, 5))
            layer_rect = (layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))
        else:
            layer_rect = (None, x, y, x, y)
        design.ports[fields[1]] = layer_rect


ROUTED = re.compile(r"\+\s*(ROUTED|FIXED|COVER)\b")


def read_nets(lines, index, design):
    name = None
    terms = []
    routing = []
    connections = True

    def close():
        routed = any(ROUTED.search(line) for line in routing)
        design.nets[name] = (terms, routing if routed else [])
        for term in terms:
            design.net_of[term] = name
        design.routed_nets += routed

    count = len(lines)
    while index < count:
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        if line.startswith("END NETS"):
            if name is not None:
                fail(f"net {name} is not closed")
            return index
        if name is None:
            if not line.startswith("- "):
                fail(f"line {index} of NETS not understood: {line[:80]}")
            fields = line.split()
            name = fields[1]
            terms = []
            routing = []
            connections = True
            line = " ".join(fields[2:])
        if connections:
            head, plus, tail = line.partition("+")
            for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                terms.append((comp, pin))
            if plus:
                connections = False
                line = "+" + tail
            elif line.endswith(";"):
                close()
                name = None
                continue
            else:
                continue
        routing.append(line)
        if line.endswith(";"):
            close()
            name = None
    fail("NETS has no END")


# ---------------------------------------------------------------------
# Net wiring as a graph
# ---------------------------------------------------------------------
POINT_TOKEN = re.compile(r"\(|\)|[^\s()]+")


class Wiring:
    def __init__(self):
        self.edges = collections.defaultdict(list)
        self.nodes = collections.defaultdict(set)
        self.segments = []
        self.length = 0


def via_layers(name, design, vias, routing_layers):
    layers = design.vias.get(name)
    if layers is None:
        layers = vias.get(name)
    if layers is None:
        fail(f"via {name} has no definition in the DEF or the LEF files")
    metal = list(dict.fromkeys(layer for layer in layers if routing_layers.get(layer) == "ROUTING"))
    if len(metal) != 2:
        fail(f"via {name} joins the layers {layers}, not two routing layers")
    return metal


def build_wiring(net, routing, design, vias, routing_layers):
    wiring = Wiring()
    text = " ".join(routing).rstrip(";")
    tokens = POINT_TOKEN.findall(text)
    position = 0
    layer = None
    last = None
    via_points = []
    keywords = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            position += 1
            if position < len(tokens) and tokens[position] in keywords:
                layer, last = None, None
                position += 1
                layer = tokens[position] if position < len(tokens) else None
                position += 1
                continue
            # other net options end the wiring
            while position < len(tokens) and tokens[position] != "+":
                position += 1
            continue
        if token == "NEW":
            layer = tokens[position + 1]
            last = None
            position += 2
            continue
        if token in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
            position += 1 if token == "TAPER" else 2
            continue
        if token == "RECT":
            position += 7
            continue
        if token == "VIRTUAL":
            fail(f"net {net} has a VIRTUAL point, which this measure does not read")
        if token == "(":
            values = []
            position += 1
            while tokens[position] != ")":
                values.append(tokens[position])
                position += 1
            position += 1
            if len(values) < 2:
                fail(f"net {net}: point ( {' '.join(values)} ) not understood")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            if layer is None:
                fail(f"net {net}: point before a layer")
            wiring.nodes[layer].add(point)
            if last is not None and point != last:
                if point[0] != last[0] and point[1] != last[1]:
                    fail(f"net {net}: diagonal wire {last} {point} on {layer}")
                wiring.segments.append((layer, last, point))
                wiring.length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            continue
        # a via at the last point
        if last is None:
            fail(f"net {net}: via {token} without a point")
        lower, upper = via_layers(token, design, vias, routing_layers)
        if layer not in (lower, upper):
            fail(f"net {net}: via {token} on {layer} joins {lower} and {upper}")
        other = upper if layer == lower else lower
        wiring.nodes[other].add(last)
        via_points.append(((layer, last), (other, last)))
        layer = other
        position += 1
        if position < len(tokens) and tokens[position] in ORIENTS:
            position += 1

    # Wires are split at every node of their layer that lies on them, so
    # that a branch starting inside a wire joins it
    for layer, start, end in wiring.segments:
        low_x, high_x = sorted((start[0], end[0]))
        low_y, high_y = sorted((start[1], end[1]))
        inner = [point for point in wiring.nodes[layer]
                 if low_x <= point[0] <= high_x and low_y <= point[1] <= high_y]
        inner.sort(key=lambda point: abs(point[0] - start[0]) + abs(point[1] - start[1]))
        for first, second in zip(inner, inner[1:]):
            step = abs(second[0] - first[0]) + abs(second[1] - first[1])
            wiring.edges[(layer, first)].append(((layer, second), step))
            wiring.edges[(layer, second)].append(((layer, first), step))
    for first, second in via_points:
        wiring.edges[first].append((second, 0))
        wiring.edges[second].append((first, 0))
    return wiring


def shortest(wiring, sources):
    distance = {}
    queue = [(cost, node) for node, cost in sources]
    heapq.heapify(queue)
    while queue:
        cost, node = heapq.heappop(queue)
        if node in distance:
            continue
        distance[node] = cost
        for neighbour, step in wiring.edges.get(node, ()):
            if neighbour not in distance:
                heapq.heappush(queue, (cost + step, neighbour))
    return distance


def attach(wiring, shapes, tolerance):
    """Nodes of the wiring on a pin's shapes: those on the pin's layer, or
    failing that those on any layer; none leaves the pin open."""
    found = []
    for layer, x1, y1, x2, y2 in shapes:
        for point in wiring.nodes.get(layer, ()):
            if x1 - tolerance <= point[0] <= x2 + tolerance and y1 - tolerance <= point[1] <= y2 + tolerance:
                found.append((layer, point))
    if found:
        return found
    for layer, points in wiring.nodes.items():
        for point in points:
            for _, x1, y1, x2, y2 in shapes:
                if x1 - tolerance <= point[0] <= x2 + tolerance and y1 - tolerance <= point[1] <= y2 + tolerance:
                    found.append((layer, point))
    return found


# ---------------------------------------------------------------------
# Return bits
# ---------------------------------------------------------------------
class Measure:
    def __init__(self, design, macros, vias, routing_layers, buffer_pattern, tolerance):
        self.design = design
        self.macros = macros
        self.vias = vias
        self.routing_layers = routing_layers
        self.buffer_pattern = buffer_pattern
        self.tolerance = tolerance
        self.wirings = {}

    def master(self, comp):
        entry = self.design.components.get(comp)
        if entry is None:
            fail(f"component {comp} is not in COMPONENTS")
        macro = self.macros.get(entry[0])
        if macro is None:
            fail(f"master {entry[0]} of {comp} is in none of the LEF files")
        return macro, entry

    def shapes(self, term):
        comp, pin = term
        if comp == "PIN":
            rect = self.design.ports.get(pin)
            if rect is None:
                fail(f"port {pin} is not placed in PINS")
            return [rect]
        macro, (_, location, orient) = self.master(comp)
        if location is None:
            fail(f"component {comp} is not placed")
        rects = macro.pins.get(pin)
        if not rects:
            fail(f"pin {pin} of {macro.name} has no shape in the LEF")
        return [place_rect(rect, macro, location, orient, self.design.dbu) for rect in rects]

    def centre(self, term):
        shapes = self.shapes(term)
        return ((min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2,
                (min(shape[2] for shape in shapes) + max(shape[4] for shape in shapes)) / 2)

    def is_buffer(self, comp):
        if comp == "PIN":
            return False
        macro, _ = self.master(comp)
        return bool(self.buffer_pattern.match(macro.name))

    def output_pin(self, comp):
        macro, _ = self.master(comp)
        outputs = [pin for pin, direction in macro.directions.items() if direction == "OUTPUT"]
        if len(outputs) != 1:
            fail(f"buffer {comp} ({macro.name}) has {len(outputs)} outputs")
        return outputs[0]

    def wiring(self, net):
        if net not in self.wirings:
            _, routing = self.design.nets[net]
            self.wirings[net] = build_wiring(net, routing, self.design, self.vias, self.routing_layers)
        return self.wirings[net]

    def follow(self, term, visited, result, offset, hops):
        """Paths from a driving pin through its net to every sink.

        offset is the routed length from the partition pin to this pin,
        hops the sum of the pin-to-pin Manhattan steps on the way.
        """
        net = self.design.net_of.get(term)
        if net is None:
            return
        if net in visited:
            fail(f"net {net} is reached twice from one partition pin")
        visited.add(net)
        terms, routing = self.design.nets[net]
        if not routing:
            result["unrouted"].append(net)
            return
        wiring = self.wiring(net)
        result["tree"] += wiring.length
        result["nets"] += 1
        start = self.centre(term)
        sources = attach(wiring, self.shapes(term), self.tolerance)
        if not sources:
            result["open"].append(f"{net}:{term[0]}/{term[1]} off the wiring")
            return
        distance = shortest(wiring, [(node, 0) for node in sources])
        for load in terms:
            if load == term:
                continue
            if load[0] != "PIN" and self.master(load[0])[0].directions.get(load[1]) == "OUTPUT":
                fail(f"net {net} has a second driver {load[0]}/{load[1]}")
            reach = [distance[node] for node in attach(wiring, self.shapes(load), self.tolerance) if node in distance]
            if not reach:
                result["open"].append(f"{net}:{load[0]}/{load[1]}")
                continue
            path = offset + min(reach)
            end = self.centre(load)
            step = hops + abs(end[0] - start[0]) + abs(end[1] - start[1])
            if self.is_buffer(load[0]):
                result["buffers"] += 1
                self.follow((load[0], self.output_pin(load[0])), visited, result, path, step)
            else:
                result["sinks"].append((load, path, step))

    def bit(self, bank, pin):
        result = {"tree": 0, "nets": 0, "buffers": 0, "sinks": [], "open": [], "unrouted": []}
        self.follow((bank, pin), set(), result, 0, 0)
        return result


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return math.nan
    rank = share * (len(ordered) - 1)
    low = math.floor(rank)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (rank - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="tech, cell and partition LEF files")
    parser.add_argument("--partition", default="adm_bank", help="partition master")
    parser.add_argument("--pins", default=r"rsp_.*", help="partition output pins measured (regex)")
    parser.add_argument("--buffers", default=r"(BUF|INV|HB|CKINV)", help="masters followed through (regex)")
    parser.add_argument("--limit", type=float, default=1.5, help="ratio above which a bit is counted")
    parser.add_argument("--check", action="store_true", help="exit 1 when a bit is over the limit")
    parser.add_argument("--csv", help="one row a bit")
    parser.add_argument("--worst", type=int, default=10, help="worst bits listed")
    args = parser.parse_args()

    macros, routing_layers, vias = {}, {}, {}
    for path in args.lef:
        read_lef(path, macros, routing_layers, vias)
    partition = macros.get(args.partition)
    if partition is None:
        fail(f"no LEF file defines the partition {args.partition}")
    pin_pattern = re.compile(args.pins)
    return_pins = sorted(pin for pin, direction in partition.directions.items()
                         if direction == "OUTPUT" and pin_pattern.fullmatch(pin))
    if not return_pins:
        fail(f"{args.partition} has no output pin matching {args.pins}")

    design = read_def(args.def_file)
    if design.routed_nets == 0:
        fail(f"{args.def_file} has no routed nets")
    banks = sorted(name for name, entry in design.components.items() if entry[0] == args.partition)
    if not banks:
        fail(f"{args.def_file} has no instance of {args.partition}")

    measure = Measure(design, macros, vias, routing_layers, re.compile(args.buffers), tolerance=1)
    rows = []
    missing = []
    for bank in banks:
        for pin in return_pins:
            if (bank, pin) not in design.net_of:
                missing.append(f"{bank}/{pin}")
                continue
            result = measure.bit(bank, pin)
            origin = measure.centre((bank, pin))
            path_sum = distance_sum = hop_sum = 0
            worst = None
            xs, ys = [origin[0]], [origin[1]]
            for load, path, hops in result["sinks"]:
                centre = measure.centre(load)
                xs.append(centre[0])
                ys.append(centre[1])
                distance = abs(centre[0] - origin[0]) + abs(centre[1] - origin[1])
                path_sum += path
                hop_sum += hops
                distance_sum += distance
                sink_ratio = path / distance if distance > 0 else math.inf
                if worst is None or sink_ratio > worst[0]:
                    worst = (sink_ratio, load, path, distance)
            hpwl = (max(xs) - min(xs)) + (max(ys) - min(ys))
            rows.append({
                "partition": bank, "pin": pin, "nets": result["nets"], "buffers": result["buffers"],
                "sinks": len(result["sinks"]), "open": len(result["open"]) + len(result["unrouted"]),
                "tree_um": result["tree"] / design.dbu, "path_um": path_sum / design.dbu,
                "distance_um": distance_sum / design.dbu,
                "ratio": path_sum / distance_sum if distance_sum > 0 else math.nan,
                "hop_um": hop_sum / design.dbu,
                "hop_ratio": hop_sum / distance_sum if distance_sum > 0 else math.nan,
                "hpwl_um": hpwl / design.dbu, "tree_over_hpwl": result["tree"] / hpwl if hpwl > 0 else math.nan,
                "worst_sink": f"{worst[1][0]}/{worst[1][1]}" if worst else "",
                "worst_sink_path_um": worst[2] / design.dbu if worst else math.nan,
                "worst_sink_distance_um": worst[3] / design.dbu if worst else math.nan,
                "worst_sink_ratio": worst[0] if worst else math.nan,
                "detail": result["open"] + result["unrouted"]})

    measured = [row for row in rows if row["sinks"] and not row["open"] and not math.isnan(row["ratio"])]
    unmeasured = [row for row in rows if not (row["sinks"] and not row["open"] and not math.isnan(row["ratio"]))]

    # Table per partition
    print(f"return routes: {args.def_file}")
    print(f"ratio: routed path to each sink, summed over the bit's sinks, over the summed Manhattan distance "
          f"from the partition pin (limit {args.limit}); hops: the same with the Manhattan steps from pin to pin "
          f"in place of the routed path")
    header = f"{'partition':10s} {'bits':>5s} {'median':>7s} {'p90':>7s} {'max':>7s} {'over':>5s} " \
             f"{'hops_med':>8s} {'hops_p90':>8s} {'buffers':>8s} {'tree_um':>10s} {'tree/hpwl':>9s}"
    print(header)
    print("-" * len(header))
    groups = [(bank, [row for row in measured if row["partition"] == bank]) for bank in banks]
    groups.append(("all", measured))
    for name, group in groups:
        ratios = [row["ratio"] for row in group]
        if not ratios:
            print(f"{name:10s} {0:5d}")
            continue
        hops = [row["hop_ratio"] for row in group]
        trees = sum(row["tree_um"] for row in group)
        hpwls = sum(row["hpwl_um"] for row in group)
        print(f"{name:10s} {len(group):5d} {percentile(ratios, 0.5):7.2f} {percentile(ratios, 0.9):7.2f} "
              f"{max(ratios):7.2f} {sum(ratio > args.limit for ratio in ratios):5d} "
              f"{percentile(hops, 0.5):8.2f} {percentile(hops, 0.9):8.2f} "
              f"{sum(row['buffers'] for row in group):8d} {trees:10.1f} {trees / hpwls:9.2f}")

    print(f"\nworst {args.worst} bits")
    for row in sorted(measured, key=lambda row: -row["ratio"])[:args.worst]:
        print(f"  {row['partition']}/{row['pin']:18s} ratio {row['ratio']:5.2f}  path {row['path_um']:8.1f} um  "
              f"distance {row['distance_um']:8.1f} um  buffers {row['buffers']:3d}  sinks {row['sinks']}")
    print(f"\npins without a net: {len(missing)}; bits not measured: {len(unmeasured)}")
    for name in missing[:10]:
        print(f"  no net: {name}")
    for row in unmeasured[:10]:
        print(f"  not measured: {row['partition']}/{row['pin']} sinks {row['sinks']} {' '.join(row['detail'][:4])}")

    if args.csv:
        columns = [key for key in rows[0] if key != "detail"] if rows else []
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=columns, extrasaction="ignore")
            writer.writeheader()
            for row in rows:
                writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value
                                 for key, value in row.items()})
        print(f"csv: {args.csv} ({len(rows)} bits)")

    if not measured:
        fail("no return bit was measured")
    if missing or unmeasured:
        fail(f"{len(missing)} return pins without a net and {len(unmeasured)} bits not measured")
    over = [row for row in measured if row["ratio"] > args.limit]
    if args.check and over:
        for row in over[:20]:
            print(f"FAIL  {row['partition']}/{row['pin']} ratio {row['ratio']:.2f} over {args.limit}")
        sys.exit(1)
    if args.check:
        print(f"PASS  every return bit within ratio {args.limit}")


if __name__ == "__main__":
    main()
