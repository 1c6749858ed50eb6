#!/usr/bin/env python3
# =====================================================================
# banned_cells.py  Banned cell masters in a level's netlist, DEF, GDS
# =====================================================================
"""Count the instances of banned cell masters in a level's layout files.

usage: banned_cells.py --level NAME [--netlist FILE.v] [--def FILE.def] [--gds FILE.gds]
                       [--banned LIST.txt [--kit-lef FILE.lef ..]]

The kit update bans the half-drive XOR2 and XNOR2 and every one-third
drive AOI and OAI cell in every Vt. A list of banned names (one a line,
'#' starts a comment) may be given too; it must then agree with the
rule, and with --kit-lef every kit cell that the rule bans must be on it.

The netlist counts the level's own cells (a module it defines is
expanded where it is placed), the DEF the components of its COMPONENTS
section, and the GDS every cell reference under the top structure, of
the partitions' structures included (vias too, in the instance column).

The exit code is 0 when no source holds a banned cell, 1 when one does,
and 2 when an input can't be read or parsed, which also fails.
"""

import argparse
import collections
import os
import re
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cells import InputError, leaf_counts  # noqa: E402

BANNED_RULE = re.compile(r"(XOR2xp5|XNOR2xp5|AOI\d+xp33|OAI\d+xp33|A2O1A1Ixp33|O2A1O1Ixp33)_ASAP7_75t_(R|L|SL|SRAM)")
RULE_TEXT = "XOR2xp5, XNOR2xp5, AOI*xp33, OAI*xp33, A2O1A1Ixp33 and O2A1O1Ixp33, Vt R, L, SL and SRAM"

# KLayout renames a structure that two merged files both define
RENAMED = re.compile(r"\$\d+$")


# ---------------------------------------------------------------------
# Banned set
# ---------------------------------------------------------------------
def read_list(path):
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"banned list {path}: {error}")
    names = set()
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", line):
            raise InputError(f"banned list {path}:{number}: not a cell name: {line}")
        names.add(line)
    if not names:
        raise InputError(f"banned list {path}: no name")
    return names


def kit_masters(paths):
    masters = set()
    for path in paths:
        try:
            text = open(path).read()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"kit LEF {path}: {error}")
        found = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
        if not found:
            raise InputError(f"kit LEF {path}: no MACRO")
        masters.update(found)
    return masters


def check_list(listed, lef_paths):
    """Raise when the list and the rule disagree; return a summary."""
    outside = sorted(name for name in listed if not BANNED_RULE.fullmatch(name))
    if outside:
        raise InputError(f"banned list names {len(outside)} cells the rule allows: {', '.join(outside[:8])}")
    if not lef_paths:
        return f"{len(listed)} names, all banned by the rule (kit cells not read)"
    missing = sorted(name for name in kit_masters(lef_paths) if BANNED_RULE.fullmatch(name) and name not in listed)
    if missing:
        raise InputError(f"banned list lacks {len(missing)} kit cells the rule bans: {', '.join(missing[:8])}")
    return f"{len(listed)} names, equal to the kit cells that the rule bans"


# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------
def read_components(path, level):
    """Counter of master -> components in the COMPONENTS section."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"DEF {path}: {error}")

    design = None
    declared = None
    counts = collections.Counter()
    pending = ""
    pending_line = 0
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if declared is None:
                match = re.match(r"DESIGN\s+(\S+)\s*;", text)
                if match:
                    design = match.group(1)
                match = re.match(r"COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                continue
            if text == "END COMPONENTS":
                break
            if not text or text.startswith("#"):
                continue
            if not pending:
                pending_line = number
            pending += " " + text
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                counts[component_master(statement, f"{path}:{pending_line}")] += 1
                pending = pending.strip()
                pending_line = number
        else:
            raise InputError(f"DEF {path}: no COMPONENTS section" if declared is None
                             else f"DEF {path}: COMPONENTS section without END COMPONENTS")
    if pending:
        raise InputError(f"DEF {path}:{pending_line}: component without ';': {pending[:60]}")
    if design != level:
        raise InputError(f"DEF {path}: DESIGN is {design}, not {level}")
    if sum(counts.values()) != declared:
        raise InputError(f"DEF {path}: COMPONENTS declares {declared}, the section holds {sum(counts.values())}")
    if not counts:
        raise InputError(f"DEF {path}: no component")
    return counts


def component_master(statement, where):
    match = re.fullmatch(r"\s*-\s+(\S+)\s+([A-Za-z_][A-Za-z0-9_]*)((?:\s+\+\s+\S.*)?)\s*", statement, re.S)
    if not match:
        raise InputError(f"DEF {where}: unparsed component: {statement.strip()[:80]}")
    return match.group(2)


def read_gds(path, level):
    """Structures with cells, their placements, references and orphans."""
    if not os.path.isfile(path):
        raise InputError(f"GDS {path}: no such file")
    try:
        import klayout.db as db
    except ImportError as error:
        raise InputError(f"GDS {path}: klayout module missing ({error})")

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"GDS {path}: {error}")
    tops = {cell.name: cell for cell in layout.top_cells()}
    if level not in tops:
        raise InputError(f"GDS {path}: top structures {', '.join(sorted(tops)) or 'none'}, no {level}")

    placements = collections.Counter({tops[level].cell_index(): 1})
    references = {}
    for index in layout.each_cell_top_down():
        factor = placements[index]
        if factor == 0:
            continue
        cell = layout.cell(index)
        counts = collections.Counter()
        for instance in cell.each_inst():
            child = instance.cell
            placements[child.cell_index()] += factor * instance.size()
            counts[RENAMED.sub("", child.name)] += instance.size()
        if counts:
            references[cell.name] = (factor, counts)
    if not references:
        raise InputError(f"GDS {path}: structure {level} places no cell")
    orphans = sorted(RENAMED.sub("", cell.name) for cell in layout.each_cell()
                     if placements[cell.cell_index()] == 0)
    return references, orphans


# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--gds")
    parser.add_argument("--banned")
    parser.add_argument("--kit-lef", nargs="+", default=[])
    args = parser.parse_args()
    if not (args.netlist or args.def_path or args.gds):
        parser.error("give at least one of --netlist, --def and --gds")

    print(f"banned_cells: {args.level}")
    print(f"  rule  {RULE_TEXT}")
    listed = set()
    if args.banned:
        try:
            listed = read_list(args.banned)
            print(f"  list  {args.banned}: {check_list(listed, args.kit_lef)}")
        except InputError as error:
            print(f"  FAIL  {error}")
            return 2
    else:
        print("  list  none given, the rule alone")

    def banned(name):
        return BANNED_RULE.fullmatch(name) is not None or name in listed

    def banned_in(counts):
        return collections.Counter({master: count for master, count in counts.items() if banned(master)})

    # Each source: label, file, what it covers, instances, banned counts
    sources = []
    unreadable = []

    if args.netlist:
        try:
            top, counts = leaf_counts(args.netlist)
            if top != args.level:
                raise InputError(f"netlist {args.netlist}: top module is {top}, not {args.level}")
            covers = f"module {top}: own cells, each macro or partition as one instance"
            sources.append(("netlist", args.netlist, covers, sum(counts.values()), banned_in(counts)))
        except InputError as error:
            unreadable.append(("netlist", error))

    if args.def_path:
        try:
            counts = read_components(args.def_path, args.level)
            covers = f"COMPONENTS of {args.level}"
            sources.append(("def", args.def_path, covers, sum(counts.values()), banned_in(counts)))
        except InputError as error:
            unreadable.append(("def", error))

    if args.gds:
        try:
            references, orphans = read_gds(args.gds, args.level)
            total = collections.Counter()
            for structure, (factor, counts) in references.items():
                found = banned_in(counts)
                covers = f"structure {structure}, placed {factor} time{'s' if factor > 1 else ''}, per placement"
                sources.append((f"gds:{structure}", args.gds, covers, sum(counts.values()), found))
                for master, count in found.items():
                    total[master] += factor * count
            placed = sum(factor * sum(counts.values()) for factor, counts in references.values())
            sources.append(("gds", args.gds, f"every placement under {args.level}, flattened", placed, total))
            orphaned = banned_in(collections.Counter(orphans))
            sources.append(("gds:unplaced", args.gds, "structures defined but never placed", len(orphans), orphaned))
        except InputError as error:
            unreadable.append(("gds", error))

    width = max([len(label) for label, *_ in sources] + [7])
    print()
    print(f"  {'source':<{width}}  {'banned':>8}  {'instances':>9}  covers")
    for label, path, covers, cells, found in sources:
        print(f"  {label:<{width}}  {sum(found.values()):>8,}  {cells:>9,}  {covers} ({path})")
    for label, error in unreadable:
        print(f"  {label:<{width}}  {'-':>8}  {'-':>9}  FAIL {error}")

    masters = sorted({master for *_, found in sources for master in found})
    if masters:
        print()
        print(f"  {'master':<24}" + "".join(f"  {label:>{max(len(label), 8)}}" for label, *_ in sources))
        for master in masters:
            print(f"  {master:<24}" + "".join(f"  {found[master]:>{max(len(label), 8)},}"
                                               for label, _, _, _, found in sources))

    print()
    if unreadable:
        print(f"FAIL banned cells: {args.level}: {len(unreadable)} source(s) could not be read")
        return 2
    dirty = [label for label, *_, found in sources if sum(found.values())]
    if dirty:
        print(f"FAIL banned cells: {args.level}: banned masters in {', '.join(dirty)}")
        return 1
    print(f"PASS banned cells: {args.level}: no banned master in {', '.join(label for label, *_ in sources)}")
    return 0


if __name__ == "__main__":
    # A crash must not pass for exit 1, the count of a banned cell
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
