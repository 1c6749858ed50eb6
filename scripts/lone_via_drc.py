#!/usr/bin/env python3
# =====================================================================
# lone_via_drc.py  The kit's DRC deck on vias of a DEF, each drawn alone
# =====================================================================
"""Draw each named via of a DEF's VIAS section alone, as a level that does
not draw the macro pin under it would see it, and run the flow's KLayout
deck on it.

Each via is drawn five times, 5.4 um apart, with an M5 strap as wide as
its M5 shape running 1.5 um past it to both sides, since the via sits
under a strap in the layout. Nothing else is drawn, so every marker comes
from the via's own shapes. A via given with --clean passes when the deck
finds no marker on it; one given with --marked passes when the deck finds
at least one marker of each rule named by --rule (a known bad form, so
that the check is seen to fail). A --clean via must also be placed in the
DEF's SPECIALNETS section. Markers of a rule given with --allow are
counted and printed but do not fail a --clean via; this is for rules that
every form of the via breaks alike, the generator's own included. Exit 0
only if every via passes; a via missing from the DEF, a deck that did not
run or a report that can't be read fails.
"""

import argparse
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

# The deck's inputs for the layers a via of M4 to M5 touches
GDS_LAYERS = {"M4": (40, 0), "V4": (45, 0), "M5": (50, 0)}
STRAP_REACH_NM = 1500
REPEAT_PITCH_NM = 5400
REPEATS = 5


def def_units(text):
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        raise SystemExit("lone_via_drc: the DEF has no UNITS DISTANCE MICRONS line")
    return int(match.group(1))


def via_entries(text):
    """VIAS section: name -> the entry's text up to its ';'"""
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not match:
        raise SystemExit("lone_via_drc: the DEF has no VIAS section")
    entries = {}
    for entry in match.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"-\s+(\S+)\s*(.*)", entry)
        if not head:
            raise SystemExit(f"lone_via_drc: unparsed VIAS entry: {entry[:80]}")
        entries[head.group(1)] = head.group(2)
    return entries


def special_uses(text):
    """via name -> times the SPECIALNETS section places it"""
    match = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        raise SystemExit("lone_via_drc: the DEF has no SPECIALNETS section")
    uses = {}
    for name in re.findall(r"\)\s+([A-Za-z_][\w.]*)\s*(?=$|;|\n)", match.group(1), re.M):
        uses[name] = uses.get(name, 0) + 1
    return uses


def via_boxes(name, body):
    """(layer, x1, y1, x2, y2) in DEF units, from RECT or VIARULE form"""
    rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
    if rects:
        return [(layer, *map(int, coords)) for layer, *coords in rects]
    if "VIARULE" not in body:
        raise SystemExit(f"lone_via_drc: via {name} has neither RECT nor VIARULE form")

    def field(key, count):
        match = re.search(r"\+\s*" + key + r"\s+" + r"\s+".join([r"(\S+)"] * count), body)
        if not match:
            raise SystemExit(f"lone_via_drc: via {name} has no {key}")
        return match.groups()

    cut_w, cut_h = map(int, field("CUTSIZE", 2))
    bottom, cut, top = field("LAYERS", 3)
    space_x, space_y = map(int, field("CUTSPACING", 2))
    enc = list(map(int, field("ENCLOSURE", 4)))
    rows, cols = (1, 1)
    if "ROWCOL" in body:
        rows, cols = map(int, field("ROWCOL", 2))
    if re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)\b", body):
        raise SystemExit(f"lone_via_drc: via {name} uses ORIGIN, OFFSET or PATTERN, which this script does not read")
    span_x = cols * cut_w + (cols - 1) * space_x
    span_y = rows * cut_h + (rows - 1) * space_y
    x0, y0 = -span_x // 2, -span_y // 2
    boxes = []
    for row in range(rows):
        for col in range(cols):
            x = x0 + col * (cut_w + space_x)
            y = y0 + row * (cut_h + space_y)
            boxes.append((cut, x, y, x + cut_w, y + cut_h))
    boxes.append((bottom, x0 - enc[0], y0 - enc[1], x0 + span_x + enc[0], y0 + span_y + enc[1]))
    boxes.append((top, x0 - enc[2], y0 - enc[3], x0 + span_x + enc[2], y0 + span_y + enc[3]))
    return boxes


def draw(boxes, units, path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    scale = 1000 / units  # DEF units to nm
    cell = layout.create_cell("lone_via")
    layers = {}
    for layer, *_ in boxes:
        if layer not in GDS_LAYERS:
            raise SystemExit(f"lone_via_drc: layer {layer} is not one of {sorted(GDS_LAYERS)}")
        layers.setdefault(layer, layout.layer(*GDS_LAYERS[layer]))
    m5 = [box for box in boxes if box[0] == "M5"]
    if not m5:
        raise SystemExit("lone_via_drc: the via has no M5 shape, so no strap can be drawn over it")
    strap_x1 = min(box[1] for box in m5)
    strap_x2 = max(box[3] for box in m5)
    strap = layout.layer(*GDS_LAYERS["M5"])
    for copy in range(REPEATS):
        dx = copy * REPEAT_PITCH_NM
        for layer, x1, y1, x2, y2 in boxes:
            cell.shapes(layers[layer]).insert(
                kdb.Box(round(x1 * scale) + dx, round(y1 * scale), round(x2 * scale) + dx, round(y2 * scale)))
        cell.shapes(strap).insert(kdb.Box(round(strap_x1 * scale) + dx, -STRAP_REACH_NM,
                                          round(strap_x2 * scale) + dx, STRAP_REACH_NM))
    layout.write(str(path))


def markers(report):
    """rule -> count, from the deck's marker database"""
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        raise SystemExit(f"lone_via_drc: can't read {report}: {error}")
    items = root.find("items")
    if items is None:
        raise SystemExit(f"lone_via_drc: {report} has no items section")
    counts = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if not category:
            raise SystemExit(f"lone_via_drc: a marker in {report} has no rule")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--deck", required=True, help="the flow's KLayout DRC deck")
    parser.add_argument("--clean", action="append", default=[], help="a via that must be clean alone")
    parser.add_argument("--marked", action="append", default=[], help="a via that must be marked alone")
    parser.add_argument("--rule", action="append", default=[], help="rules a --marked via must break")
    parser.add_argument("--allow", action="append", default=[], help="a rule whose markers a --clean via may have")
    parser.add_argument("--out", required=True)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()
    if not args.clean and not args.marked:
        raise SystemExit("lone_via_drc: no via named")
    if args.marked and not args.rule:
        raise SystemExit("lone_via_drc: --marked needs --rule")

    text = pathlib.Path(args.def_file).read_text()
    units = def_units(text)
    entries = via_entries(text)
    uses = special_uses(text)
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for expect, names in (("clean", args.clean), ("marked", args.marked)):
        for name in names:
            if name not in entries:
                print(f"FAIL  {name}: not in the VIAS section of {args.def_file}")
                failed += 1
                continue
            boxes = via_boxes(name, entries[name])
            gds = out / f"{name}.gds"
            report = out / f"{name}.lyrdb"
            report.unlink(missing_ok=True)
            draw(boxes, units, gds)
            run = subprocess.run([args.klayout, "-b", "-r", str(pathlib.Path(args.deck).resolve()), "-rd", f"in_gds={gds}",
                                  "-rd", f"report_file={report}"], capture_output=True, text=True)
            (out / f"{name}.log").write_text(run.stdout + run.stderr)
            if run.returncode != 0 or not report.exists():
                print(f"FAIL  {name}: the deck did not run (exit {run.returncode}); log in {out / (name + '.log')}")
                failed += 1
                continue
            found = markers(report)
            shapes = ", ".join(f"{layer} {x2 - x1}x{y2 - y1}" for layer, x1, y1, x2, y2 in boxes)
            summary = ", ".join(f"{rule} {count}" for rule, count in sorted(found.items())) or "no marker"
            if expect == "clean":
                judged = {rule: count for rule, count in found.items() if rule not in args.allow}
                ok = not judged and uses.get(name, 0) > 0
                if args.allow:
                    summary += f"; allowed: {', '.join(args.allow)}"
                summary += f"; placed {uses.get(name, 0)} times in SPECIALNETS"
            else:
                ok = all(found.get(rule, 0) > 0 for rule in args.rule)
            print(f"{'PASS' if ok else 'FAIL'}  {name} alone, expected {expect}: {summary} "
                  f"({REPEATS} copies; shapes in DEF units: {shapes})")
            failed += not ok
    print(f"lone_via_drc: {failed} of {len(args.clean) + len(args.marked)} vias failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
