#!/usr/bin/env python3
# =====================================================================
# check_floorplan.py  Floorplan and scan rules of a placed DEF
# =====================================================================
"""Hold a placed DEF to the floorplan and scan rules of its level.

usage: check_floorplan.py --def PLACED.def --rules LEVEL.rules.json [--chains CHAINS.json]

Each rule prints one line, PASS, FAIL or N/A with its figures. The exit
code is 0 when no rule fails, 1 when one does, and 2 when an input can't
be read, which also counts as a failure.

The rules file is JSON. Paths in it may hold $PLATFORM and $BUILD. Keys
that a level does not use are left out or set to null, and the rule then
prints N/A.

  design           name of the level, as in the DEF's DESIGN line
  lefs             LEF files that give cell sizes and pin directions
  outline          {"width_um", "height_um", "tolerance_um",
                    "site_um": [width, height]}: die size, on the site grid
  utilization      {"target_pct", "tolerance_pct"}: cells, taps and macros
                   over the core (the box of all rows)
  macros           list of {"pattern", "master", "count", "orientations"}:
                   instances whose name matches the pattern, their master,
                   how many, and the DEF orientations allowed (N, FN, FS, S);
                   each must be FIXED, inside the die and clear of the others
  halo_um          [x, y]: no standard cell within this margin of a macro
  keepouts         list of {"name", "rect_um": [x0, y0, x1, y1],
                   "max_density_pct"}: cell area in the box over its area
  channels         list of {"name", "left", "right", "axis", "min_um",
                   "max_um"}: gap along axis (x or y) between the instances
                   that match the two patterns
  pins             {"edges": [N, S, E, W], "max_inset_um", "layers",
                    "file", "ordered": [{"pattern"}],
                    "over_macro": [{"pattern", "divisor", "macro",
                                    "tolerance_um"}],
                    "near_middle": {"pattern", "max_offset_um"}}:
                   every signal pin on an allowed edge and layer; with a
                   pin file (relative to --root; rows of port, layer,
                   edge, rectangle in um and DEF status), every signal pin
                   has exactly the file's layer, edge, rectangle and
                   status, and the file
                   lists no other pin; pins of an ordered pattern rise in
                   index along the edge; the
                   pins whose index divided by divisor is k lie, on
                   average, over the instance that the macro pattern gives
                   for k ("{k}" in it), within the tolerance; middle pins
                   lie within the offset of the edge's middle
  layers           {"order", "signal_max", "supply_pins", "supply_wires",
                    "settings": {"file", "variable"}}: no signal wire above
                   signal_max, supply pins and wires on their layers, and
                   the flow's routing-layer setting (a Tcl "set VARIABLE
                   LOW-HIGH" line in the file) no higher than signal_max
  scan             {"chains", "max_length", "cell_pattern", "in_port",
                    "out_port", "first_stages": [patterns],
                    "buffer_pattern", "inverter_pattern"}: chain count and
                   lengths from the chains file; every scan cell on exactly
                   one chain; SI of each flop on the previous flop's QN,
                   the first on the chain's input port and the output port
                   on the last QN, each link through buffers (default
                   ^(BUF|HB|CKBUF)) and an even number of inverters
                   (default ^(INV|CKINV)) at most; each chain in one clock
                   domain (traced from CLK back to a port) and not ending
                   on a synchronizer's first stage
  reserved_tracks  {"layer", "axis", "every", "phase"}: no wire of a signal
                   net on the tracks of that layer and axis (X: lines at
                   fixed x, which carry vertical wires) whose index modulo
                   every is phase (the top's M7 reservation)
"""

import argparse
import json
import os
import re
import sys


class InputError(Exception):
    pass


# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------
def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"LEF {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            klass = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                }
            cells[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": klass.group(1) if klass else "CORE",
                "spacer": bool(re.search(r"CLASS\s+CORE\s+SPACER", body)),
                "pins": pins,
            }
    return cells


# ---------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------
def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"DEF {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M)
    if not units or not die or not design:
        raise InputError(f"DEF {path}: no UNITS, DIEAREA or DESIGN")
    scale = float(units.group(1))
    layout = {
        "design": design.group(1),
        "die": [int(v) / scale for v in die.groups()],
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "special_layers": set(),
        "tracks": [],
    }

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        layout["rows"].append((x / scale, y / scale, count_x, count_y, step_x / scale, step_y / scale))

    for track in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = track.groups()
        layout["tracks"].append((axis, int(start) / scale, int(count), int(step) / scale, layer))

    for item in statements(section(text, "COMPONENTS")):
        fields = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        layout["components"][fields[1]] = {
            "master": fields[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        shapes = []
        if place:
            px, py = int(place.group(2)), int(place.group(3))
            for layer, x0, y0, x1, y1 in layers:
                shapes.append((layer, (px + int(x0)) / scale, (py + int(y0)) / scale,
                               (px + int(x1)) / scale, (py + int(y1)) / scale))
        layout["pins"][name] = {
            "net": net.group(1) if net else name,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "shapes": shapes,
            "placed": bool(place),
            "status": place.group(1) if place else None,
        }

    for item in statements(section(text, "NETS")):
        name = item.split()[1]
        head = item.split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wires = []
        for route in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*(?:\S+\s*)?)+)",
                                 item):
            layer = route.group(1)
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", route.group(2))
            wires.append((layer, points))
        layout["nets"][name] = {"connections": connections, "wires": wires}

    for item in statements(section(text, "SPECIALNETS")):
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)\s+\d+", item):
            layout["special_layers"].add(layer)
        for layer in re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", item):
            layout["special_layers"].add(layer)
    return layout


# ---------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------
ORIENT_SWAPS = {"N", "S", "FN", "FS"}


def box_of(component, cells):
    cell = cells.get(component["master"])
    if cell is None or component["x"] is None:
        return None
    width, height = cell["width"], cell["height"]
    if component["orient"] not in ORIENT_SWAPS:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def core_box(layout, row_height):
    if not layout["rows"]:
        raise InputError("DEF has no rows")
    return (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[0] + r[2] * r[4] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + row_height)


# ---------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def result(self, verdict, rule, detail):
        print(f"{verdict:<5} {rule}: {detail}")
        if verdict == "FAIL":
            self.failed += 1

    def check(self, ok, rule, detail):
        self.result("PASS" if ok else "FAIL", rule, detail)


def on_grid(value, step, tolerance=1e-6):
    return abs(value / step - round(value / step)) * step < tolerance + 5e-4


def check_outline(layout, rules, report):
    rule = rules.get("outline")
    if not rule:
        report.result("N/A", "outline", "no rule")
        return
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    tolerance = rule.get("tolerance_um", 0.001)
    ok = abs(width - rule["width_um"]) <= tolerance and abs(height - rule["height_um"]) <= tolerance
    report.check(ok, "outline", f"die {width:.3f} x {height:.3f} um, rule {rule['width_um']} x {rule['height_um']}")
    site_width, site_height = rule["site_um"]
    grid = on_grid(width, site_width) and on_grid(height, site_height)
    report.check(grid, "outline:grid", f"{width / site_width:.2f} sites by {height / site_height:.2f} rows")


def check_utilization(layout, cells, rules, report):
    rule = rules.get("utilization")
    if not rule:
        report.result("N/A", "utilization", "no rule")
        return
    core = core_box(layout, rules["outline"]["site_um"][1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    missing = set()
    for name, component in layout["components"].items():
        box = box_of(component, cells)
        if box is None:
            missing.add(component["master"])
            continue
        used += overlap(box, core)
    if missing:
        raise InputError(f"no LEF size or place for {', '.join(sorted(missing)[:5])}")
    share = 100.0 * used / core_area
    low = rule["target_pct"] - rule["tolerance_pct"]
    high = rule["target_pct"] + rule["tolerance_pct"]
    report.check(low <= share <= high, "utilization",
                 f"{share:.1f}% of {core_area:.0f} um2 core ({used:.0f} um2), rule {rule['target_pct']} +- {rule['tolerance_pct']}")


def macro_components(layout, cells):
    return {name: c for name, c in layout["components"].items()
            if cells.get(c["master"], {}).get("class") == "BLOCK"}


def check_macros(layout, cells, rules, report):
    groups = rules.get("macros")
    if not groups:
        report.result("N/A", "macros", "no rule")
        return
    macros = macro_components(layout, cells)
    claimed = set()
    for group in groups:
        pattern = re.compile(group["pattern"])
        found = {n: c for n, c in macros.items() if pattern.search(n)}
        claimed.update(found)
        faults = []
        for name, component in sorted(found.items()):
            if component["master"] != group["master"]:
                faults.append(f"{name} is {component['master']}")
            if component["orient"] not in group["orientations"]:
                faults.append(f"{name} is turned {component['orient']}")
            if component["status"] != "FIXED":
                faults.append(f"{name} is {component['status']}")
        count_ok = len(found) == group["count"]
        detail = f"{len(found)} of {group['count']} {group['master']}"
        if faults:
            detail += "; " + "; ".join(faults[:4])
        report.check(count_ok and not faults, f"macros:{group['pattern']}", detail)
    stray = sorted(set(macros) - claimed)
    report.check(not stray, "macros:all", f"{len(macros)} macros, {len(stray)} under no rule {stray[:3]}")

    die = layout["die"]
    boxes = {n: box_of(c, cells) for n, c in macros.items()}
    outside = [n for n, b in boxes.items() if b[0] < die[0] or b[1] < die[1] or b[2] > die[2] or b[3] > die[3]]
    names = sorted(boxes)
    overlapping = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b]) > 0]
    report.check(not outside and not overlapping, "macros:legal",
                 f"{len(outside)} outside the die, {len(overlapping)} overlapping pairs")


def check_keepouts(layout, cells, rules, report):
    halo = rules.get("halo_um")
    macros = macro_components(layout, cells)
    standard = [(n, box_of(c, cells)) for n, c in layout["components"].items() if n not in macros]
    if halo:
        intruders = []
        for name, component in macros.items():
            x0, y0, x1, y1 = box_of(component, cells)
            ring = (x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1])
            intruders += [n for n, box in standard if box and overlap(box, ring) > 1e-6]
        report.check(not intruders, "keepouts:halo",
                     f"{len(intruders)} cells within {halo[0]} x {halo[1]} um of a macro {intruders[:3]}")
    else:
        report.result("N/A", "keepouts:halo", "no rule")
    for keepout in rules.get("keepouts") or []:
        rect = keepout["rect_um"]
        area = (rect[2] - rect[0]) * (rect[3] - rect[1])
        taken = sum(overlap(box, rect) for _, box in standard if box)
        density = 100.0 * taken / area
        report.check(density <= keepout["max_density_pct"], f"keepouts:{keepout['name']}",
                     f"cell density {density:.1f}% (limit {keepout['max_density_pct']}%)")


def check_channels(layout, cells, rules, report):
    channels = rules.get("channels")
    if not channels:
        report.result("N/A", "channels", "no rule")
        return
    for channel in channels:
        left = [box_of(c, cells) for n, c in layout["components"].items() if re.search(channel["left"], n)]
        right = [box_of(c, cells) for n, c in layout["components"].items() if re.search(channel["right"], n)]
        if len(left) != 1 or len(right) != 1 or None in left + right:
            report.result("FAIL", f"channels:{channel['name']}",
                          f"{len(left)} and {len(right)} placed instances match the patterns")
            continue
        a, b = left[0], right[0]
        gap = b[0] - a[2] if channel.get("axis", "x") == "x" else b[1] - a[3]
        report.check(channel["min_um"] <= gap <= channel["max_um"], f"channels:{channel['name']}",
                     f"{gap:.2f} um (rule {channel['min_um']} to {channel['max_um']})")


def pin_center(pin):
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    return layer, (x0 + x1) / 2.0, (y0 + y1) / 2.0


def pin_edge(layout, x, y):
    x0, y0, x1, y1 = layout["die"]
    distances = {"N": y1 - y, "S": y - y0, "E": x1 - x, "W": x - x0}
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def bit_index(pattern, name):
    match = re.fullmatch(pattern, name)
    return int(match.group(1)) if match and match.groups() else (0 if match else None)


def read_pin_file(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"pin file {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(",")
        if len(fields) != 8 or fields[0] in rows:
            raise InputError(f"pin file {path}, line {number}: cannot read '{line}' or the port is listed twice")
        try:
            box = tuple(float(value) for value in fields[3:7])
        except ValueError:
            raise InputError(f"pin file {path}, line {number}: cannot read '{line}'")
        rows[fields[0]] = (fields[1], fields[2], box, fields[7])
    if not rows:
        raise InputError(f"pin file {path} lists no pin")
    return rows


def check_pin_file(layout, signal, path, report):
    rows = read_pin_file(path)
    moved, extra = [], []
    for name, pin in sorted(signal.items()):
        if name not in rows:
            extra.append(name)
            continue
        layer, edge, box, status = rows[name]
        shape_ok = len(pin["shapes"]) == 1 and pin["shapes"][0][0] == layer and \
            all(abs(a - b) < 0.0005 for a, b in zip(pin["shapes"][0][1:], box))
        if shape_ok:
            _, x, y = pin_center(pin)
            shape_ok = pin_edge(layout, x, y)[0] == edge and pin["status"] == status
        if not shape_ok:
            moved.append(name)
    missing = sorted(set(rows) - set(signal))
    faults = [f"{kind} {names[:3]}" for kind, names in (("off their row", moved), ("not in the file", extra),
                                                         ("missing", missing)) if names]
    report.check(not faults, "pins:file", f"{len(signal)} pins against {len(rows)} rows of {path}: "
                 f"{len(moved)} off their row, {len(extra)} not in the file, {len(missing)} missing"
                 + ("; " + "; ".join(faults) if faults else ""))


def check_pins(layout, cells, rules, report, root):
    rule = rules.get("pins")
    if not rule:
        report.result("N/A", "pins", "no rule")
        return
    signal = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal.items() if not p["shapes"]]
    report.check(not unplaced, "pins:placed", f"{len(signal) - len(unplaced)} of {len(signal)} signal pins placed")
    wrong_edge, wrong_layer = [], []
    for name, pin in signal.items():
        if not pin["shapes"]:
            continue
        layer, x, y = pin_center(pin)
        edge, inset = pin_edge(layout, x, y)
        if edge not in rule["edges"] or inset > rule["max_inset_um"]:
            wrong_edge.append(name)
        if any(shape[0] not in rule["layers"] for shape in pin["shapes"]):
            wrong_layer.append(name)
    report.check(not wrong_edge, "pins:sides", f"{len(wrong_edge)} pins off the {'/'.join(rule['edges'])} edge {wrong_edge[:3]}")
    report.check(not wrong_layer, "pins:layers", f"{len(wrong_layer)} pins off {'/'.join(rule['layers'])} {wrong_layer[:3]}")

    if rule.get("file"):
        check_pin_file(layout, signal, os.path.join(root, rule["file"]), report)

    horizontal = rule["edges"][0] in ("N", "S")
    for order in rule.get("ordered") or []:
        bits = sorted((bit_index(order["pattern"], n), pin_center(p)) for n, p in signal.items()
                      if p["shapes"] and bit_index(order["pattern"], n) is not None)
        along = [c[1] if horizontal else c[2] for _, c in bits]
        turns = sum(1 for a, b in zip(along, along[1:]) if b <= a)
        report.check(bits and turns == 0, f"pins:order:{order['pattern']}",
                     f"{len(bits)} pins, {turns} out of index order")
    for over in rule.get("over_macro") or []:
        groups = {}
        for name, pin in signal.items():
            index = bit_index(over["pattern"], name)
            if index is not None and pin["shapes"]:
                _, x, y = pin_center(pin)
                groups.setdefault(index // over["divisor"], []).append(x if horizontal else y)
        faults = []
        for k, values in sorted(groups.items()):
            pattern = over["macro"].replace("{k}", str(k))
            boxes = [box_of(c, cells) for n, c in layout["components"].items() if re.search(pattern, n)]
            if len(boxes) != 1:
                faults.append(f"group {k}: {len(boxes)} instances match {pattern}")
                continue
            low, high = (boxes[0][0], boxes[0][2]) if horizontal else (boxes[0][1], boxes[0][3])
            mean = sum(values) / len(values)
            if not (low - over["tolerance_um"] <= mean <= high + over["tolerance_um"]):
                faults.append(f"group {k} at {mean:.1f}, macro {low:.1f} to {high:.1f}")
        report.check(groups and not faults, f"pins:over_macro:{over['pattern']}",
                     f"{len(groups)} groups" + ("; " + "; ".join(faults[:3]) if faults else ""))
    middle = rule.get("near_middle")
    if middle:
        x0, y0, x1, y1 = layout["die"]
        centre = (x0 + x1) / 2.0 if horizontal else (y0 + y1) / 2.0
        offsets = []
        for name, pin in signal.items():
            if re.fullmatch(middle["pattern"], name) and pin["shapes"]:
                _, x, y = pin_center(pin)
                offsets.append(abs((x if horizontal else y) - centre))
        worst = max(offsets) if offsets else float("inf")
        report.check(offsets and worst <= middle["max_offset_um"], "pins:near_middle",
                     f"{len(offsets)} pins, farthest {worst:.1f} um from the middle (limit {middle['max_offset_um']})")


def check_layers(layout, rules, report, root):
    rule = rules.get("layers")
    if not rule:
        report.result("N/A", "layers", "no rule")
        return
    order = rule["order"]
    limit = order.index(rule["signal_max"])
    high = set()
    for net in layout["nets"].values():
        for layer, _ in net["wires"]:
            if layer in order and order.index(layer) > limit:
                high.add(layer)
    report.check(not high, "layers:signal_wires", f"signal wiring above {rule['signal_max']}: {sorted(high) or 'none'}")
    supply_pins = set()
    for pin in layout["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            supply_pins.update(shape[0] for shape in pin["shapes"])
    report.check(supply_pins and supply_pins <= set(rule["supply_pins"]), "layers:supply_pins",
                 f"supply pins on {sorted(supply_pins) or 'nothing'} (rule {rule['supply_pins']})")
    wires = {layer for layer in layout["special_layers"] if layer in order}
    report.check(wires and wires <= set(rule["supply_wires"]), "layers:supply_wires",
                 f"supply wiring on {sorted(wires) or 'nothing'} (rule {rule['supply_wires']})")
    settings = rule.get("settings")
    if settings:
        path = os.path.join(root, settings["file"])
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"settings {path}: {error}")
        match = re.search(rf"^\s*set\s+{settings['variable']}\s+(\S+)-(\S+)", text, re.M)
        if not match:
            raise InputError(f"settings {path}: no line 'set {settings['variable']} LOW-HIGH'")
        top = match.group(2)
        report.check(top in order and order.index(top) <= limit, "layers:settings",
                     f"{settings['variable']} = {match.group(1)}-{top} in {settings['file']}")


def check_scan(layout, cells, rules, chains_path, report):
    rule = rules.get("scan")
    if not rule:
        report.result("N/A", "scan", "no rule")
        return
    if not chains_path:
        raise InputError("the scan rule needs --chains")
    try:
        chains = json.load(open(chains_path))["chains"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"chains {chains_path}: {error}")

    lengths = [len(chain["flops"]) for chain in chains]
    report.check(len(chains) == rule["chains"], "scan:count", f"{len(chains)} chains (rule {rule['chains']})")
    longest = max(lengths) if lengths else 0
    report.check(lengths and longest <= rule["max_length"], "scan:length",
                 f"lengths {min(lengths or [0])} to {longest} (limit {rule['max_length']})")

    cell_pattern = re.compile(rule["cell_pattern"])
    scan_cells = {n for n, c in layout["components"].items() if cell_pattern.search(c["master"])}
    listed = [name for chain in chains for name in chain["flops"]]
    unknown = [n for n in listed if n not in scan_cells]
    repeated = len(listed) - len(set(listed))
    left_out = scan_cells - set(listed)
    report.check(not unknown and not repeated and not left_out, "scan:membership",
                 f"{len(scan_cells)} scan cells, {len(left_out)} on no chain, {repeated} repeated, "
                 f"{len(unknown)} not in this level")

    pin_nets = {}
    drivers = {}
    for net_name, net in layout["nets"].items():
        for inst, pin in net["connections"]:
            pin_nets[(inst, pin)] = net_name
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net_name] = ("PIN", pin)
            else:
                master = layout["components"].get(inst, {}).get("master")
                if cells.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                    drivers[net_name] = (inst, pin)
    port_nets = {pin: net_name for (inst, pin), net_name in pin_nets.items() if inst == "PIN"}

    buffer_pattern = re.compile(rule.get("buffer_pattern", "^(BUF|HB|CKBUF)"))
    inverter_pattern = re.compile(rule.get("inverter_pattern", "^(INV|CKINV)"))

    def source(net):
        # Back through buffers and inverters, which the repair puts on long
        # links; a link holds only with an even number of inverters
        inversions = 0
        for _ in range(32):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                break
            master = layout["components"][driver[0]]["master"]
            if inverter_pattern.search(master):
                inversions += 1
            elif not buffer_pattern.search(master):
                break
            inputs = [p for p, d in cells[master]["pins"].items() if d["direction"] == "INPUT"]
            net = pin_nets.get((driver[0], inputs[0]))
        return net if inversions % 2 == 0 else None

    broken = []
    for k, chain in enumerate(chains):
        expected = port_nets.get(chain["scan_in"])
        for name in chain["flops"]:
            if expected is None or source(pin_nets.get((name, "SI"))) != expected:
                broken.append(f"chain {k} at {name}")
                break
            expected = pin_nets.get((name, "QN"))
        else:
            if source(port_nets.get(chain["scan_out"])) != expected:
                broken.append(f"chain {k} at {chain['scan_out']}")
    report.check(not broken, "scan:stitching", f"{len(chains) - len(broken)} of {len(chains)} chains connected in order "
                 + (str(broken[:3]) if broken else ""))

    def domain(inst):
        net = pin_nets.get((inst, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = cells[layout["components"][driver[0]]["master"]]
            inputs = [p for p, d in master["pins"].items() if d["direction"] == "INPUT" and d["use"] in ("SIGNAL", "CLOCK")]
            follow = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if follow is None:
                return None
            net = pin_nets.get((driver[0], follow))
        return None

    mixed = []
    for k, chain in enumerate(chains):
        domains = {domain(name) for name in chain["flops"]}
        if len(domains) != 1 or None in domains:
            mixed.append(f"chain {k}: {sorted(str(d) for d in domains)[:3]}")
    report.check(not mixed, "scan:domains", f"{len(chains) - len(mixed)} of {len(chains)} chains in one clock domain "
                 + (str(mixed[:3]) if mixed else ""))

    first_stages = [re.compile(p) for p in rule.get("first_stages") or []]
    ends = [chain["flops"][-1] for chain in chains if chain["flops"]]
    bad_ends = [e for e in ends if any(p.search(e) for p in first_stages)]
    report.check(not bad_ends, "scan:ends", f"{len(bad_ends)} chains end on a synchronizer's first stage "
                 f"({len(first_stages)} patterns)")


def check_reserved_tracks(layout, rules, report):
    rule = rules.get("reserved_tracks")
    if not rule:
        report.result("N/A", "reserved_tracks", "no rule")
        return
    scale = 1000.0
    if rule.get("axis") not in ("X", "Y"):
        raise InputError("reserved_tracks needs an axis, X or Y")
    # Only the tracks of the reserved axis count; the DEF also lists the
    # layer's tracks of the other axis, whose positions say nothing of the
    # reservation
    reserved = set()
    for axis, start, count, step, layer in layout["tracks"]:
        if layer == rule["layer"] and axis == rule["axis"]:
            for i in range(rule["phase"], count, rule["every"]):
                reserved.add((axis, round((start + i * step) * scale)))
    if not reserved:
        raise InputError(f"DEF has no {rule['layer']} {rule['axis']} tracks")
    hits = 0
    segments = 0
    for net in layout["nets"].values():
        for layer, points in net["wires"]:
            if layer != rule["layer"]:
                continue
            segments += 1
            for x, y in points:
                if x != "*" and ("X", int(x)) in reserved or y != "*" and ("Y", int(y)) in reserved:
                    hits += 1
                    break
    report.check(hits == 0, "reserved_tracks", f"{hits} of {segments} {rule['layer']} wires on reserved tracks "
                 f"(every {rule['every']}, phase {rule['phase']})")


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def expand(path):
    for name in ("PLATFORM", "BUILD"):
        if f"${name}" in path and name not in os.environ:
            raise InputError(f"{path} needs ${name}")
    return os.path.expandvars(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--root", default=".", help="folder that the rules' settings file is relative to")
    args = parser.parse_args()

    report = Report()
    try:
        rules = json.load(open(args.rules))
        cells = read_lefs([expand(p) for p in rules["lefs"]])
        layout = read_def(args.def_path)
        report.check(layout["design"] == rules["design"], "design", f"{layout['design']} (rule {rules['design']})")
        check_outline(layout, rules, report)
        check_utilization(layout, cells, rules, report)
        check_macros(layout, cells, rules, report)
        check_keepouts(layout, cells, rules, report)
        check_channels(layout, cells, rules, report)
        check_pins(layout, cells, rules, report, args.root)
        check_layers(layout, rules, report, args.root)
        check_scan(layout, cells, rules, args.chains and expand(args.chains), report)
        check_reserved_tracks(layout, rules, report)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"ERROR check_floorplan: {error}")
        return 2
    print(f"check_floorplan: {report.failed} rules failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
