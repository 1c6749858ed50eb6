#!/usr/bin/env python3
# =====================================================================
# check_macros_kept.py  Macros of an ECO layout against the frozen one
# =====================================================================
"""Hold every macro of an ECO DEF to its place in the frozen DEF.

usage: check_macros_kept.py --level NAME --frozen FROZEN.def --eco ECO.def --lef FILE.lef [FILE.lef ..]

A macro is a component whose master the LEF files give as CLASS BLOCK.
Every master that either DEF places must be defined in the LEF files,
with one class, so that no macro can pass for a standard cell. Each
macro of the frozen DEF must be in the ECO DEF under the same name, with
the same master, origin, orientation and placement status, and that
status must be FIXED or FIRM. The ECO DEF must hold no other macro.
Origins are compared in microns, so the two DEFs may differ in UNITS.

The check prints one PASS or FAIL line for the level, after a line for
each fault. The exit code is 0 when every macro is kept, 1 when one is
not, and 2 when an input can't be read or the frozen DEF holds no macro,
which also counts as a failure.
"""

import argparse
import collections
import re
import sys
from fractions import Fraction

KEPT_STATUS = ("FIXED", "FIRM")
PLACEMENTS = ("PLACED", "FIXED", "COVER", "FIRM")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class InputError(Exception):
    pass


# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------
def read_classes(paths):
    classes = {}
    for path in paths:
        try:
            text = open(path).read()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"LEF {path}: {error}")
        found = 0
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            # A PORT may carry a CLASS of its own, so only the lines ahead of
            # the first PIN or OBS give the macro's class
            head = re.split(r"^\s*(?:PIN|OBS)\b", body, maxsplit=1, flags=re.M)[0]
            klass = re.search(r"^\s*CLASS\s+(\w+)", head, re.M)
            klass = klass.group(1) if klass else None
            if name in classes and classes[name] != klass:
                raise InputError(f"LEF {path}: {name} is CLASS {klass}, another LEF gives CLASS {classes[name]}")
            classes[name] = klass
            found += 1
        if not found:
            raise InputError(f"LEF {path}: no MACRO")
    return classes


# ---------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------
def tokens(path):
    """Tokens of the DEF up to the end of its COMPONENTS section, with
    semicolons and parentheses split off."""
    try:
        with open(path) as handle:
            for line in handle:
                for token in line.split():
                    if token.startswith("#"):
                        break
                    tail = []
                    while len(token) > 1 and token[-1] in ";)" and token[-2] != "\\":
                        tail.insert(0, token[-1])
                        token = token[:-1]
                    if len(token) > 1 and token[0] == "(":
                        yield "("
                        token = token[1:]
                    yield token
                    yield from tail
                if line.startswith("END COMPONENTS"):
                    return
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"DEF {path}: {error}")


def statement(stream, path):
    items = []
    for token in stream:
        if token == ";":
            return items
        items.append(token)
    raise InputError(f"DEF {path}: ends inside a statement ({' '.join(items[:6])})")


def component(items, path):
    if len(items) < 3 or items[0] != "-":
        raise InputError(f"DEF {path}: unparsed component '{' '.join(items[:8])}'")
    entry = {"master": items[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
    for index, item in enumerate(items):
        if item == "+" and index + 1 < len(items) and items[index + 1] in PLACEMENTS:
            place = items[index + 1:index + 7]
            if len(place) < 6 or place[1] != "(" or place[4] != ")" or place[5] not in ORIENTATIONS:
                raise InputError(f"DEF {path}: unparsed placement of {items[1]} '{' '.join(place)}'")
            try:
                entry.update(status=place[0], x=int(place[2]), y=int(place[3]), orient=place[5])
            except ValueError:
                raise InputError(f"DEF {path}: unparsed placement of {items[1]} '{' '.join(place)}'")
    return entry


def read_def(path):
    stream = tokens(path)
    layout = {"design": None, "units": None, "components": {}}
    declared = None
    for token in stream:
        if token in ("DESIGN", "UNITS", "COMPONENTS"):
            items = statement(stream, path)
            # Only the first DESIGN and UNITS lines count, because the
            # property definitions may hold a DESIGN statement too
            if token == "DESIGN" and items and layout["design"] is None:
                layout["design"] = items[0]
            elif token == "UNITS" and items[:2] == ["DISTANCE", "MICRONS"] and layout["units"] is None:
                layout["units"] = int(items[2]) if len(items) == 3 and items[2].isdigit() else 0
            elif token == "COMPONENTS" and len(items) == 1 and items[0].isdigit():
                declared = int(items[0])
                break
            elif token == "COMPONENTS":
                raise InputError(f"DEF {path}: unparsed COMPONENTS line")
    if not layout["units"] or not layout["design"]:
        raise InputError(f"DEF {path}: no UNITS DISTANCE MICRONS or DESIGN line ahead of COMPONENTS")
    if declared is None:
        raise InputError(f"DEF {path}: no COMPONENTS section")

    closed = False
    for token in stream:
        if token == "END":
            closed = next(stream, None) == "COMPONENTS"
            break
        items = statement(stream, path)
        entry = component([token] + items, path)
        name = items[0]
        if name in layout["components"]:
            raise InputError(f"DEF {path}: component {name} twice")
        layout["components"][name] = entry
    if not closed:
        raise InputError(f"DEF {path}: no END COMPONENTS")
    if len(layout["components"]) != declared:
        raise InputError(f"DEF {path}: COMPONENTS declares {declared}, the section holds {len(layout['components'])}")
    return layout


def macros_of(layout, classes, path):
    unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in classes})
    if unknown:
        raise InputError(f"DEF {path}: {len(unknown)} masters in no LEF given ({', '.join(unknown[:5])})")
    unclassed = sorted({c["master"] for c in layout["components"].values() if classes[c["master"]] is None})
    if unclassed:
        raise InputError(f"DEF {path}: masters without a LEF CLASS ({', '.join(unclassed[:5])})")
    return {name: c for name, c in layout["components"].items() if classes[c["master"]] == "BLOCK"}


# ---------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------
def microns(value, units):
    return Fraction(value, units)


def where(entry, units):
    if entry["x"] is None:
        return "unplaced"
    return f"( {float(microns(entry['x'], units)):.3f} {float(microns(entry['y'], units)):.3f} ) um"


def compare(frozen, eco, frozen_macros, eco_macros):
    faults = collections.Counter()
    lines = []

    def fault(kind, text):
        faults[kind] += 1
        lines.append(f"  {kind:<8} {text}")

    for name, kept in sorted(frozen_macros.items()):
        if kept["status"] not in KEPT_STATUS:
            fault("status", f"{name} is {kept['status']} in the frozen DEF, not FIXED or FIRM")
        if name not in eco_macros:
            other = eco["components"].get(name)
            if other:
                fault("master", f"{name} is {kept['master']} in the frozen DEF, {other['master']} in the ECO DEF")
            else:
                fault("removed", f"{name} ({kept['master']}) is not in the ECO DEF")
            continue
        new = eco_macros[name]
        if new["master"] != kept["master"]:
            fault("master", f"{name} is {kept['master']} in the frozen DEF, {new['master']} in the ECO DEF")
        if new["status"] != kept["status"]:
            fault("status", f"{name} is {kept['status']} in the frozen DEF, {new['status']} in the ECO DEF")
        same_place = (kept["x"] is not None and new["x"] is not None
                      and microns(kept["x"], frozen["units"]) == microns(new["x"], eco["units"])
                      and microns(kept["y"], frozen["units"]) == microns(new["y"], eco["units"]))
        if not same_place:
            fault("moved", f"{name} at {where(kept, frozen['units'])} in the frozen DEF, "
                           f"{where(new, eco['units'])} in the ECO DEF")
        if new["orient"] != kept["orient"]:
            fault("turned", f"{name} is {kept['orient']} in the frozen DEF, {new['orient']} in the ECO DEF")

    for name, new in sorted(eco_macros.items()):
        if name in frozen_macros:
            continue
        other = frozen["components"].get(name)
        if other:
            fault("master", f"{name} is {other['master']} in the frozen DEF, {new['master']} in the ECO DEF")
        else:
            fault("added", f"{name} ({new['master']}) is not in the frozen DEF")
    return faults, lines


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, help="design name, as in both DEFs' DESIGN line")
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        classes = read_classes(args.lef)
        frozen = read_def(args.frozen)
        eco = read_def(args.eco)
        for path, layout in ((args.frozen, frozen), (args.eco, eco)):
            if layout["design"] != args.level:
                raise InputError(f"DEF {path}: DESIGN is {layout['design']}, not {args.level}")
        frozen_macros = macros_of(frozen, classes, args.frozen)
        eco_macros = macros_of(eco, classes, args.eco)
        if not frozen_macros:
            raise InputError(f"DEF {args.frozen}: no component of a CLASS BLOCK master")
    except InputError as error:
        print(f"ERROR check_macros_kept: {error}")
        print(f"FAIL  macros kept {args.level}: not checked, an input could not be read")
        return 2

    faults, lines = compare(frozen, eco, frozen_macros, eco_macros)
    for line in lines:
        print(line)
    masters = collections.Counter(c["master"] for c in frozen_macros.values())
    kinds = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    faulty = {line.split()[1] for line in lines}
    kept = len(set(frozen_macros) - faulty)
    statuses = collections.Counter(c["status"] for c in frozen_macros.values())
    placed = ", ".join(f"{count} {status}" for status, count in sorted(statuses.items()))
    summary = (f"{kept} of {len(frozen_macros)} frozen macros ({kinds}; {placed}) kept in master, origin, "
               f"orientation and status; the ECO DEF holds {len(eco_macros)} macros")
    if faults:
        summary += "; " + ", ".join(f"{count} {kind}" for kind, count in sorted(faults.items()))
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict:<5} macros kept {args.level}: {summary}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
