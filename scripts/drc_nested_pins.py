#!/usr/bin/env python3
# =====================================================================
# drc_nested_pins.py  Top DRC markers against nested SRAM pins
# =====================================================================
"""Match the top's DRC markers to the pins of the SRAMs inside a partition.

usage: drc_nested_pins.py --markers FILE [FILE ...] --rules RULE [RULE ...]
                          --top-def TOP.def --partition-def PART.def
                          --lef SRAM.lef [SRAM.lef ...] [--partition-lef PART.lef]
                          [--judged REPORT.json] [--layer M4] [--tolerance UM]

A marker file is either a list of lines 'RULE x0 y0 x1 y1' in microns or a
KLayout marker database (.lyrdb). Every SRAM of the LEF files that the
partition places is carried through its placement and orientation in the
partition DEF, then through each placement of the partition in the top
DEF. Its pin shapes on the layer, and the layer's footprints of the vias
in the partition's special nets, become boxes in the top's coordinates.

A judged marker passes when its rule is one of --rules and its bounding
box lies inside an SRAM pin shape and inside a supply via footprint whose
net connects to that pin. With --judged, only the rules that the sign-off
report judges (its drc items rule/NAME) are judged, the other markers are
counted as stock markers, and both counts must equal the report's figures.

Exit 0 when every judged marker passes; 1 when one does not, when no
judged marker was read, or when an input can't be read or parsed.
"""

import argparse
import collections
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from fractions import Fraction


class InputError(Exception):
    pass


# ---------------------------------------------------------------------
# Orientations
# ---------------------------------------------------------------------
# A DEF orientation maps a point of a box of size (w, h) into the placed
# box, whose lower-left corner is then the placement point
ORIENTATIONS = {
    "N":  lambda x, y, w, h: (x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W":  lambda x, y, w, h: (h - y, x),
    "E":  lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def place_rect(rect, orient, size, at):
    transform = ORIENTATIONS[orient]
    x0, y0 = transform(rect[0], rect[1], size[0], size[1])
    x1, y1 = transform(rect[2], rect[3], size[0], size[1])
    return (min(x0, x1) + at[0], min(y0, y1) + at[1], max(x0, x1) + at[0], max(y0, y1) + at[1])


def shift_rect(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


def ordered(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------
def lef_statements(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"LEF {path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0]
        for part in line.split(";"):
            tokens = part.split()
            if tokens:
                yield number, tokens


def read_lef(path):
    """Macros of a LEF file: size, origin and pin rectangles by layer."""
    macros = {}
    state = "top"
    skip_until = None
    macro = pin = layer = None
    for number, tokens in lef_statements(path):
        where = f"LEF {path} line {number}"
        keyword = tokens[0]
        if skip_until:
            if tokens == skip_until:
                skip_until = None
            continue

        if state == "top":
            if keyword in ("PROPERTYDEFINITIONS", "UNITS"):
                skip_until = ["END", keyword]
            elif keyword == "MACRO" and len(tokens) == 2:
                macro = {"name": tokens[1], "size": None, "origin": (0.0, 0.0), "pins": []}
                macros[tokens[1]] = macro
                state = "macro"
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                pass
            elif tokens == ["END", "LIBRARY"]:
                break
            else:
                raise InputError(f"{where}: unexpected '{' '.join(tokens)}' outside a macro")

        elif state == "macro":
            if keyword == "SIZE" and len(tokens) == 4 and tokens[2] == "BY":
                macro["size"] = (float(tokens[1]), float(tokens[3]))
            elif keyword == "ORIGIN" and len(tokens) == 3:
                macro["origin"] = (float(tokens[1]), float(tokens[2]))
            elif keyword == "PIN" and len(tokens) == 2:
                pin = {"name": tokens[1], "use": "SIGNAL"}
                state = "pin"
            elif keyword == "OBS":
                skip_until = ["END"]
            elif tokens == ["END", macro["name"]]:
                if macro["size"] is None:
                    raise InputError(f"{where}: macro {macro['name']} has no SIZE")
                state = "top"
            elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "PROPERTY", "SITE", "SOURCE", "EEQ"):
                pass
            else:
                raise InputError(f"{where}: unexpected '{' '.join(tokens)}' in macro {macro['name']}")

        elif state == "pin":
            if keyword == "PORT":
                layer = None
                state = "port"
            elif keyword == "USE" and len(tokens) == 2:
                pin["use"] = tokens[1]
            elif tokens == ["END", pin["name"]]:
                state = "macro"
            elif keyword in ("DIRECTION", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "PROPERTY") \
                    or keyword.startswith("ANTENNA"):
                pass
            else:
                raise InputError(f"{where}: unexpected '{' '.join(tokens)}' in pin {pin['name']}")

        elif state == "port":
            if keyword == "LAYER":
                layer = tokens[1]
            elif keyword == "RECT":
                values = tokens[3:] if tokens[1] == "MASK" else tokens[1:]
                if layer is None or len(values) != 4:
                    raise InputError(f"{where}: bad RECT in pin {pin['name']}")
                macro["pins"].append({"pin": pin["name"], "use": pin["use"], "layer": layer,
                                      "rect": ordered(*(float(value) for value in values))})
            elif keyword == "CLASS":
                pass
            elif tokens == ["END"]:
                state = "pin"
            else:
                # Polygons, paths and vias would need their own geometry
                raise InputError(f"{where}: '{keyword}' in pin {pin['name']} is not read")

    if skip_until or state != "top":
        raise InputError(f"LEF {path}: ends inside a block")
    if not macros:
        raise InputError(f"LEF {path}: no macro")
    return macros


# ---------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------
COMPONENT_PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SECTION_START = re.compile(r"(VIAS|COMPONENTS|SPECIALNETS)\s+\d+\s*;")


def plus_groups(tokens):
    """The '+ KEYWORD args' groups of a DEF statement, in order."""
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
    return groups


def via_rects(tokens, where):
    """Metal and cut rectangles of a DEF via, by layer, around its point."""
    groups = plus_groups(tokens)
    rects = collections.defaultdict(list)
    values = {group[0]: group[1:] for group in groups if group}
    if "VIARULE" in values:
        try:
            cut_width, cut_height = (int(value) for value in values["CUTSIZE"])
            bottom, _, top = values["LAYERS"]
            space_x, space_y = (int(value) for value in values["CUTSPACING"])
            enclosure = [int(value) for value in values["ENCLOSURE"]]
            rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
            origin = [int(value) for value in values.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError) as error:
            raise InputError(f"{where}: can't read the generated via ({error})")
        width = columns * cut_width + (columns - 1) * space_x
        height = rows * cut_height + (rows - 1) * space_y
        for layer, (enclose_x, enclose_y), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]),
                                                        (top, enclosure[2:4], offset[2:4])):
            half_x, half_y = width / 2 + enclose_x, height / 2 + enclose_y
            rects[layer].append((origin[0] + dx - half_x, origin[1] + dy - half_y,
                                 origin[0] + dx + half_x, origin[1] + dy + half_y))
        return rects
    for group in groups:
        if group[0] == "RECT":
            numbers = [token for token in group[2:] if token not in ("(", ")")]
            if numbers[:1] == ["MASK"]:
                numbers = numbers[2:]
            if len(numbers) != 4:
                raise InputError(f"{where}: bad RECT in via")
            rects[group[1]].append(ordered(*(int(value) for value in numbers)))
        elif group[0] == "POLYGON":
            raise InputError(f"{where}: via polygons are not read")
    return rects


def special_vias(tokens, vias, where):
    """Net name, its connections and the via placements of a special net."""
    name = tokens[1]
    connections = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.add(tuple(tokens[index + 1:index + 3]))
        index = close + 1

    placed = []
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA"):
            point = None
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise InputError(f"{where}: bad point in net {name}")
            x = point[0] if values[0] == "*" and point else values[0]
            y = point[1] if values[1] == "*" and point else values[1]
            try:
                point = (int(x), int(y))
            except ValueError:
                raise InputError(f"{where}: bad point in net {name}")
            index = close
        elif token in vias and point is not None:
            if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                raise InputError(f"{where}: via arrays (DO) in net {name} are not read")
            placed.append((token, point))
        index += 1
    return name, connections, placed


def read_def(path, wanted, special=False):
    """Design name, units, die box, the wanted components, and with special the supply vias."""
    layout = {"design": None, "units": None, "die": None, "components": [],
              "vias": {}, "nets": []}
    needed = {"COMPONENTS", "VIAS", "SPECIALNETS"} if special else {"COMPONENTS"}
    section = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"DEF {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            where = f"DEF {path} line {number}"
            text = line.strip()
            if section is None:
                start = SECTION_START.match(text)
                if start:
                    section = start.group(1)
                elif text.startswith("DESIGN "):
                    layout["design"] = text.split()[1]
                elif text.startswith("UNITS "):
                    match = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                    if not match:
                        raise InputError(f"{where}: bad UNITS")
                    layout["units"] = int(match.group(1))
                elif text.startswith("DIEAREA "):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if len(points) != 2:
                        raise InputError(f"{where}: DIEAREA is not a rectangle")
                    (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                    layout["die"] = ordered(x0, y0, x1, y1)
                continue

            if text == f"END {section}":
                if statement.strip():
                    raise InputError(f"{where}: unterminated statement '{statement.strip()[:60]}'")
                needed.discard(section)
                section = None
                if not needed:
                    break
                continue
            if section not in needed:
                continue
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            tokens = statement.rstrip()[:-1].replace("(", " ( ").replace(")", " ) ").split()
            statement = ""
            if len(tokens) < 2 or tokens[0] != "-":
                raise InputError(f"{where}: bad {section} statement '{' '.join(tokens)[:80]}'")

            if section == "COMPONENTS":
                if len(tokens) < 3:
                    raise InputError(f"{where}: bad component '{' '.join(tokens)}'")
                name, master = tokens[1], tokens[2]
                if master not in wanted:
                    continue
                match = COMPONENT_PLACE.search(" ".join(tokens))
                if not match:
                    raise InputError(f"{where}: {name} ({master}) has no placement")
                if match.group(4) not in ORIENTATIONS:
                    raise InputError(f"{where}: {name} has orientation {match.group(4)}")
                layout["components"].append({"name": name, "master": master, "orient": match.group(4),
                                             "at": (int(match.group(2)), int(match.group(3)))})
            elif section == "VIAS":
                layout["vias"][tokens[1]] = via_rects(tokens, where)
            else:
                layout["nets"].append(special_vias(tokens, layout["vias"], where))

    if needed:
        raise InputError(f"DEF {path}: no complete {' or '.join(sorted(needed))} section")
    for key in ("design", "units", "die"):
        if layout[key] is None:
            raise InputError(f"DEF {path}: no {key.upper()} line")
    return layout


# ---------------------------------------------------------------------
# Markers
# ---------------------------------------------------------------------
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
LIST_LINE = re.compile(rf"(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})")
POINT = re.compile(rf"({NUMBER}),({NUMBER})")


def marker(rule, points, source):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return {"rule": rule, "box": (min(xs), min(ys), max(xs), max(ys)), "source": source}


def read_marker_list(path, text):
    markers = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        match = LIST_LINE.fullmatch(line.strip())
        if not match:
            raise InputError(f"markers {path} line {number}: can't parse '{line.strip()[:80]}'")
        x0, y0, x1, y1 = (float(match.group(index)) for index in range(2, 6))
        markers.append(marker(match.group(1), [(x0, y0), (x1, y1)], f"{path}:{number}"))
    return markers


def read_marker_database(path):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise InputError(f"markers {path}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        raise InputError(f"markers {path}: not a KLayout marker database")

    markers = []
    for index, item in enumerate(root.find("items").findall("item"), 1):
        category = item.findtext("category")
        values = item.find("values")
        if category is None or values is None:
            raise InputError(f"markers {path} item {index}: no category or values")
        rule = category.strip()
        if len(rule) >= 2 and rule[0] == rule[-1] == "'":
            rule = rule[1:-1]
        points = []
        for value in values.findall("value"):
            kind, _, geometry = (value.text or "").partition(":")
            if kind.strip() not in ("edge", "edge-pair", "box", "polygon", "path"):
                raise InputError(f"markers {path} item {index}: value '{(value.text or '')[:60]}' is not a shape")
            found = [(float(x), float(y)) for x, y in POINT.findall(geometry)]
            if not found:
                raise InputError(f"markers {path} item {index}: no coordinates in '{geometry[:60]}'")
            points += found
        if not points:
            raise InputError(f"markers {path} item {index}: no shape")
        markers.append(marker(rule, points, f"{path} item {index}"))
    return markers


def read_markers(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"markers {path}: {error}")
    if text.lstrip().startswith("<"):
        return read_marker_database(path)
    return read_marker_list(path, text)


def judged_rules(path):
    """Rules that a sign-off report judges, and its marker figures."""
    try:
        drc = json.load(open(path))["checks"]["drc"]
        rules = {item["name"][len("rule/"):] for item in drc["items"] if item["name"].startswith("rule/")}
        judged = int(drc["figures"]["drc_violations"]["value"])
        stock = int(drc["figures"]["drc_stock_markers"]["value"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"report {path}: no drc items or figures ({error})")
    return rules, judged, stock


# ---------------------------------------------------------------------
# Nested shapes
# ---------------------------------------------------------------------
def partition_frame(top, partition, part_lef):
    """Placements of the partition in the top and the scale between the DEFs."""
    width = partition["die"][2] - partition["die"][0]
    height = partition["die"][3] - partition["die"][1]
    if part_lef is not None:
        lef_size = tuple(round(value * partition["units"]) for value in part_lef["size"])
        lef_origin = tuple(round(value * partition["units"]) for value in part_lef["origin"])
        if lef_size != (width, height) or lef_origin != (-partition["die"][0], -partition["die"][1]):
            raise InputError(f"partition LEF size {part_lef['size']} and origin {part_lef['origin']} "
                             f"differ from the DEF's DIEAREA {partition['die']}")
    scale = Fraction(top["units"], partition["units"])
    if scale.denominator != 1:
        raise InputError(f"DEF units {top['units']} (top) and {partition['units']} (partition) don't nest")
    banks = [c for c in top["components"] if c["master"] == partition["design"]]
    if not banks:
        raise InputError(f"the top DEF places no {partition['design']}")
    return banks, int(scale), (width, height)


def to_top(rect, partition, bank, scale, size):
    local = shift_rect(rect, -partition["die"][0], -partition["die"][1])
    return place_rect(tuple(value * scale for value in local), bank["orient"],
                      (size[0] * scale, size[1] * scale), bank["at"])


def nested_pins(partition, banks, scale, size, macros, layer):
    """Every pin shape on the layer of every SRAM in every placed partition."""
    srams = [c for c in partition["components"] if c["master"] in macros]
    if not srams:
        raise InputError(f"the partition DEF places none of {', '.join(sorted(macros))}")
    shapes = []
    for sram in srams:
        macro = macros[sram["master"]]
        sram_size = tuple(round(value * partition["units"]) for value in macro["size"])
        for pin in macro["pins"]:
            if pin["layer"] != layer:
                continue
            rect = tuple(round((value + macro["origin"][index % 2]) * partition["units"])
                         for index, value in enumerate(pin["rect"]))
            local = place_rect(rect, sram["orient"], sram_size, sram["at"])
            for bank in banks:
                shapes.append({"bank": bank["name"], "sram": sram["name"], "master": sram["master"],
                               "pin": pin["pin"], "supply": pin["use"] in ("POWER", "GROUND"),
                               "rect": to_top(local, partition, bank, scale, size), "markers": 0})
    return srams, shapes


def nested_pads(partition, banks, scale, size, layer):
    """Footprints on the layer of the vias in the partition's special nets."""
    pads = []
    for net, connections, placed in partition["nets"]:
        for via, (x, y) in placed:
            for rect in partition["vias"][via].get(layer, []):
                local = shift_rect(rect, x, y)
                for bank in banks:
                    pads.append({"bank": bank["name"], "net": net, "connections": connections,
                                 "rect": to_top(local, partition, bank, scale, size), "markers": 0})
    return pads


def connects(pad, shape):
    return ("*", shape["pin"]) in pad["connections"] or (shape["sram"], shape["pin"]) in pad["connections"]


class BoxGrid:
    """Boxes, grown by the tolerance, bucketed on a coarse grid for the look-up."""

    def __init__(self, boxes, step, tolerance):
        self.step = step
        self.cells = collections.defaultdict(list)
        for box in boxes:
            x0, y0, x1, y1 = box["rect"]
            grown = (x0 - tolerance, y0 - tolerance, x1 + tolerance, y1 + tolerance)
            for column in range(int(grown[0] // step), int(grown[2] // step) + 1):
                for row in range(int(grown[1] // step), int(grown[3] // step) + 1):
                    self.cells[(column, row)].append((grown, box))

    def containing(self, target):
        found = []
        for (x0, y0, x1, y1), box in self.cells.get((int(target[0] // self.step), int(target[1] // self.step)), []):
            if x0 <= target[0] and y0 <= target[1] and target[2] <= x1 and target[3] <= y1:
                found.append(box)
        return found


# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------
def print_table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def share(boxes):
    return f"{sum(1 for box in boxes if box['markers'])} of {len(boxes)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--markers", nargs="+", required=True)
    parser.add_argument("--rules", nargs="+", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--judged")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--tolerance", type=float, default=0.001)
    args = parser.parse_args()

    # Inputs
    try:
        macros = {}
        for path in args.lef:
            macros.update(read_lef(path))
        partition = read_def(args.partition_def, set(macros), special=True)
        part_lef = None
        if args.partition_lef:
            part_lef = read_lef(args.partition_lef).get(partition["design"])
            if part_lef is None:
                raise InputError(f"LEF {args.partition_lef} has no macro {partition['design']}")
        top = read_def(args.top_def, {partition["design"]})
        banks, scale, size = partition_frame(top, partition, part_lef)
        srams, shapes = nested_pins(partition, banks, scale, size, macros, args.layer)
        pads = nested_pads(partition, banks, scale, size, args.layer)

        markers = []
        for path in args.markers:
            markers += read_markers(path)
        judged_set = None
        if args.judged:
            judged_set, judged_figure, stock_figure = judged_rules(args.judged)
    except (InputError, ValueError) as error:
        print(f"ERROR drc_nested_pins: {error}")
        return 1

    units = top["units"]
    print(f"drc_nested_pins: {len(markers)} markers read from {len(args.markers)} file(s)")
    print(f"drc_nested_pins: {len(banks)} {partition['design']} in {top['design']} "
          f"({', '.join(bank['name'] + ' ' + bank['orient'] for bank in banks)}), {len(srams)} SRAMs in each, "
          f"{len(shapes)} SRAM pin shapes and {len(pads)} supply via footprints on {args.layer}")

    # Judged and stock markers
    stock = collections.Counter()
    judged = []
    for item in markers:
        if judged_set is None or item["rule"] in judged_set:
            judged.append(item)
        else:
            stock[item["rule"]] += 1
    failed = False
    if judged_set is not None:
        print(f"drc_nested_pins: the report judges {', '.join(sorted(judged_set)) or 'no rule'}; "
              f"{sum(stock.values())} markers of {len(stock)} other rules are stock markers, not judged")
        if len(judged) != judged_figure or sum(stock.values()) != stock_figure:
            print(f"FAIL read {len(judged)} judged and {sum(stock.values())} stock markers, "
                  f"the report counts {judged_figure} and {stock_figure}")
            failed = True
    if not judged:
        print("FAIL drc_nested_pins: no judged marker was read")
        return 1

    # Matching
    tolerance = args.tolerance * units
    pin_grid = BoxGrid(shapes, 2 * units, tolerance)
    pad_grid = BoxGrid(pads, 2 * units, tolerance)
    by_rule = collections.Counter()
    matched_rule = collections.Counter()
    by_master = collections.Counter()
    by_bank = collections.Counter()
    unmatched = []
    for item in judged:
        box = tuple(value * units for value in item["box"])
        by_rule[item["rule"]] += 1
        on_pins = pin_grid.containing(box)
        on_pads = pad_grid.containing(box)
        pairs = [(shape, pad) for shape in on_pins for pad in on_pads if connects(pad, shape)]
        if item["rule"] not in args.rules:
            unmatched.append((item, "rule not allowed" + (", on a nested SRAM pin" if on_pins else "")))
        elif not on_pins:
            unmatched.append((item, "on no nested SRAM pin"))
        elif not pairs:
            shape = on_pins[0]
            where = f"{shape['pin']} of {shape['bank']}/{shape['sram']}"
            unmatched.append((item, f"on {where}, on no supply via of its net"))
        else:
            matched_rule[item["rule"]] += 1
            by_master[pairs[0][0]["master"]] += 1
            by_bank[pairs[0][0]["bank"]] += 1
            for matched in {id(box): box for pair in pairs for box in pair}.values():
                matched["markers"] += 1

    rows = [[rule, count, matched_rule[rule], count - matched_rule[rule],
             "yes" if rule in args.rules else "no"] for rule, count in sorted(by_rule.items())]
    print_table("Judged markers by rule", ["rule", "markers", "matched", "unmatched", "allowed"], rows)

    # Coverage
    rows = []
    for master in sorted({shape["master"] for shape in shapes}):
        mine = [shape for shape in shapes if shape["master"] == master]
        rows.append([master, len({(shape["bank"], shape["sram"]) for shape in mine}), by_master[master],
                     share(mine), share([shape for shape in mine if shape["supply"]]),
                     share([shape for shape in mine if not shape["supply"]])])
    print_table(f"Matched markers and {args.layer} pin shapes with a marker, by SRAM master",
                ["master", "instances", "markers", "pin shapes", "supply", "signal"], rows)

    pin_pads = [pad for pad in pads
                if any(connects(pad, shape) for shape in pin_grid.containing(pad["rect"]))]
    on_pin = {id(pad) for pad in pin_pads}
    other_pads = [pad for pad in pads if id(pad) not in on_pin]
    print_table(f"Supply via footprints on {args.layer} with a marker",
                ["footprints", "with a marker"],
                [["inside an SRAM pin of their net", share(pin_pads)], ["elsewhere", share(other_pads)]])

    rows = [[bank["name"], bank["orient"], by_bank[bank["name"]]] for bank in banks]
    print_table("Matched markers by partition instance", ["instance", "orientation", "markers"], rows)

    if stock:
        print_table("Stock markers, not judged", ["rule", "markers"], [list(pair) for pair in sorted(stock.items())])

    if unmatched:
        rows = [[item["rule"], *(f"{value:.4f}".rstrip("0").rstrip(".") for value in item["box"]),
                 reason, item["source"]] for item, reason in unmatched]
        print_table("Unmatched markers (um)", ["rule", "x0", "y0", "x1", "y1", "reason", "source"], rows)
        failed = True

    print()
    if failed:
        print(f"FAIL drc_nested_pins: {len(unmatched)} of {len(judged)} judged markers are not "
              f"{'/'.join(args.rules)} on a nested SRAM pin and a supply via of its net")
        return 1
    print(f"PASS drc_nested_pins: all {len(judged)} judged markers are {'/'.join(args.rules)} "
          f"on a nested SRAM pin and a supply via of its net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
