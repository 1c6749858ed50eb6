#!/usr/bin/env python3
# =====================================================================
# kit_update.py  Updated ASAP7 kit copy and its check
# =====================================================================
"""Build a copy of the installed ASAP7 kit with the kit update applied.

usage: kit_update.py [--kit DIR] [--out DIR] [--jobs N]
       kit_update.py --check DIR [--kit DIR] [--jobs N]

The update bans XOR2xp5, XNOR2xp5, every AOI*xp33 and OAI*xp33 cell and the
compound AOI and OAI cells A2O1A1Ixp33 and O2A1O1Ixp33
in the R, L and SL libraries, and raises wire capacitance per unit
length by 10% on M1 to M7 with resistance unchanged. The copy is laid
out as a platform folder, so that PLATFORM or read_kit can point at it:

  lib/NLDM/             the Liberty files that the flow and sign-off read
                        (five groups, three flavours, SS, TT and FF),
                        under the kit's names and compression, with
                        dont_use set on each banned cell
  rcx_patterns.rules    coupling and fringe columns of M1 to M7 scaled
  setRC.tcl             -capacitance of M1 to M7 and of set_wire_rc scaled
  banned_cells.txt      the banned cells, one a line
  manifest.json         the paths above, by corner and flavour

Every other entry of the kit (LEF, GDS, macro Liberty, scripts) is a
link to the installed one. The kit's other standard-cell Liberty files
(the SRAM flavour, the fake flops and the 250407 reissue of SIMPLE RVT
FF) are left out, so that no unbanned copy of a used flavour is
reachable through the folder. The kit's SIMPLE RVT FF file of 211120 is
a link to that reissue, so its copy holds the reissue's text.

Banned cells expected. A file's banned cells are those whose names
match the ban. Every file of a group must ban the same base names (the
name less its flavour suffix) as the other eight files of that group,
and as many as the kit release holds: AO 12, OA 13, SIMPLE 2 (XOR2xp5
and XNOR2xp5 are required by name), INVBUF and SEQ none. So each of
the nine flavour and corner libraries bans 27 cells. A file with fewer
or more stops the script, which shows a renamed or dropped cell in a
later release instead of passing it.

The check compares the copy with the installed kit: each Liberty copy
must equal the kit's file apart from the added dont_use lines, which
must mark exactly the banned cells; the rules and setRC.tcl must hold
1.10 times the kit's capacitance on M1 to M7 and the kit's own values
everywhere else, resistance included. The build ends with the check,
and removes the manifest if it fails.
"""

import argparse
import gzip
import json
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor

# ---------------------------------------------------------------------
# Kit update
# ---------------------------------------------------------------------
CAP_SCALE      = 1.10
SCALED_LAYERS  = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CAP_TOLERANCE  = 1e-6
SAME_TOLERANCE = 1e-12

BAN = re.compile(r"(XOR2xp5|XNOR2xp5|AOI\w*xp33|OAI\w*xp33|A2O1A1Ixp33|O2A1O1Ixp33)_ASAP7_75t_(R|L|SL)")
REQUIRED_BASES = {"SIMPLE": {"XOR2xp5", "XNOR2xp5"}}
RELEASE_COUNTS = {"AO": 12, "INVBUF": 0, "OA": 13, "SEQ": 0, "SIMPLE": 2}

# Library groups and release dates, as flow/lib/kit.tcl and sign-off read them
GROUPS    = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120")]
FLAVOURS  = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS   = ["SS", "TT", "FF"]
TECH_LEF  = "lef/asap7_tech_1x_201209.lef"
RULES     = "rcx_patterns.rules"
SET_RC    = "setRC.tcl"
LIB_DIR   = "lib/NLDM"
MARKER    = ".kit_update"
BAN_LINE  = "dont_use : true ;"


class KitError(Exception):
    pass


# ---------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------
STRING  = re.compile(r'"[^"]*"')
COMMENT = re.compile(r"/\*.*?\*/", re.S)
TOKEN   = re.compile(r"[{}]|cell\s*\(\s*(\w+)\s*\)|dont_use\s*:\s*(\w+)\s*;")
ADDED   = re.compile(r"^[ \t]*" + re.escape(BAN_LINE) + r"[ \t]*\n", re.M)
CELL_HEADER = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^\n]*\n")


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt", newline="") as stream:
            return stream.read()
    with open(path, newline="") as stream:
        return stream.read()


def write_text(path, text):
    if path.endswith(".gz"):
        with open(path, "wb") as stream:
            stream.write(gzip.compress(text.encode(), compresslevel=6, mtime=0))
    else:
        with open(path, "w", newline="") as stream:
            stream.write(text)


def liberty_cells(text, name):
    """Library-level cells in order, each with its own dont_use value or None."""
    clean = STRING.sub('""', COMMENT.sub("", text))
    cells = {}
    depth = 0
    header = None
    current = None
    for match in TOKEN.finditer(clean):
        token = match.group(0)
        if token == "{":
            depth += 1
            if depth == 2 and header:
                current = header
                if current in cells:
                    raise KitError(f"{name}: cell {current} twice")
                cells[current] = None
            header = None
        elif token == "}":
            if depth == 2:
                current = None
            depth -= 1
            if depth < 0:
                raise KitError(f"{name}: unbalanced braces")
        elif match.group(1):
            previous = clean[match.start() - 1] if match.start() else " "
            if depth == 1 and not (previous.isalnum() or previous == "_"):
                header = match.group(1)
        elif depth == 2 and current:
            cells[current] = match.group(2)
    if depth != 0:
        raise KitError(f"{name}: unbalanced braces")
    if not cells:
        raise KitError(f"{name}: no cell found")
    return cells


def banned_in(cells, flavour, name):
    found = []
    for cell in cells:
        match = BAN.fullmatch(cell)
        if match:
            if match.group(2) != FLAVOURS[flavour]:
                raise KitError(f"{name}: {cell} is not of the {flavour} flavour")
            found.append(cell)
    return found


def base_of(cell):
    return cell.rsplit("_ASAP7_75t_", 1)[0]


def ban_cells(text, cells, name):
    """Insert a dont_use line as the first attribute of each cell."""
    pieces = []
    done = []
    start = 0
    for match in CELL_HEADER.finditer(text):
        if match.group(1) not in cells:
            continue
        line_start = text.rfind("\n", 0, match.start()) + 1
        indent = text[line_start:match.start()]
        if indent.strip():
            continue
        pieces.append(text[start:match.end()] + indent + "  " + BAN_LINE + "\n")
        start = match.end()
        done.append(match.group(1))
    if sorted(done) != sorted(cells):
        missing = sorted(set(cells) - set(done)) or sorted({cell for cell in done if done.count(cell) > 1})
        raise KitError(f"{name}: the header of {' '.join(missing)} is not found exactly once")
    return "".join(pieces) + text[start:]


def liberty_name(kit, group, date, flavour, corner):
    base = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib"
    for name in (base + ".gz", base):
        if os.path.exists(os.path.join(kit, LIB_DIR, name)):
            return name
    raise KitError(f"no Liberty file {os.path.join(kit, LIB_DIR, base)}[.gz] in the kit")


def liberty_set(kit):
    """(corner, flavour, group, file name) of every Liberty file the project reads."""
    return [(corner, flavour, group, liberty_name(kit, group, date, flavour, corner))
            for corner in CORNERS for flavour in FLAVOURS for group, date in GROUPS]


def build_liberty(job):
    kit_path, copy_path, flavour, name = job
    text = read_text(kit_path)
    cells = liberty_cells(text, name)
    banned = banned_in(cells, flavour, name)
    already = [cell for cell in banned if cells[cell] is not None]
    if already:
        raise KitError(f"{name}: the kit already sets dont_use on {', '.join(already)}")
    write_text(copy_path, ban_cells(text, banned, name))
    return banned


def check_liberty(job):
    """Problems of one Liberty copy, and the cells it bans."""
    kit_path, copy_path, flavour, name = job
    problems = []
    if not os.path.isfile(copy_path):
        return [f"{name}: no copy at {copy_path}"], []
    if os.path.realpath(copy_path).startswith(os.path.realpath(os.path.dirname(kit_path)) + os.sep):
        return [f"{name}: the copy is the kit's own file"], []
    kit_text = read_text(kit_path)
    copy_text = read_text(copy_path)
    kit_cells = liberty_cells(kit_text, name)
    copy_cells = liberty_cells(copy_text, name)
    expected = banned_in(kit_cells, flavour, name)

    if ADDED.sub("", copy_text) != ADDED.sub("", kit_text):
        problems.append(f"{name}: the copy differs from the kit beyond dont_use lines")
    if list(copy_cells) != list(kit_cells):
        problems.append(f"{name}: the copy's cells differ from the kit's")
    marked = {cell for cell, value in copy_cells.items() if value == "true"}
    kept = {cell for cell, value in kit_cells.items() if value == "true"}
    missing = sorted(set(expected) - marked)
    extra = sorted(marked - kept - set(expected))
    lost = sorted(kept - marked)
    if missing:
        problems.append(f"{name}: banned but not dont_use: {' '.join(missing)}")
    if extra:
        problems.append(f"{name}: newly dont_use but not banned: {' '.join(extra)}")
    if lost:
        problems.append(f"{name}: dont_use in the kit but not in the copy: {' '.join(lost)}")
    return problems, expected


def check_ban_rule(found):
    """found: (corner, flavour, group, name) -> banned cells. The expected-count rule."""
    problems = []
    for group, _ in GROUPS:
        bases = {}
        for (corner, flavour, file_group, name), cells in found.items():
            if file_group != group:
                continue
            names = {base_of(cell) for cell in cells}
            bases[name] = names
            if len(cells) != RELEASE_COUNTS[group]:
                problems.append(f"{name}: {len(cells)} banned cells, the release holds {RELEASE_COUNTS[group]}")
            for required in sorted(REQUIRED_BASES.get(group, set()) - names):
                problems.append(f"{name}: {required} is missing")
        if len({frozenset(names) for names in bases.values()}) > 1:
            union = set().union(*bases.values())
            for name, names in bases.items():
                if names != union:
                    problems.append(f"{name}: lacks {' '.join(sorted(union - names))}, which other {group} files ban")
    return problems


# ---------------------------------------------------------------------
# Extraction rules
# ---------------------------------------------------------------------
RULE_HEADER = re.compile(r"Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b.*")
RULE_DIST   = re.compile(r"DIST count (\d+) width \S+")
RULE_OTHER  = re.compile(r"|Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*"
                         r"|DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:.*|END DIST")


def routing_layers(kit):
    """Routing layer names in order, from the technology LEF; OpenRCX numbers them from 1."""
    layers = []
    name = None
    with open(os.path.join(kit, TECH_LEF)) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and name:
                layers.append(name)
                name = None
    if not layers:
        raise KitError(f"no routing layer in {TECH_LEF}")
    return layers


def read_rules(path):
    """Each line as (text, None) or, inside a DIST table, (text, (level, family, columns))."""
    lines = []
    level = family = None
    rows_left = 0
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            text = raw.rstrip("\n")
            stripped = text.strip()
            if rows_left:
                columns = stripped.split()
                if len(columns) != 4:
                    raise KitError(f"{path}:{number}: a table row needs four columns: {stripped!r}")
                lines.append((text, (level, family, [float(value) for value in columns])))
                rows_left -= 1
                continue
            header = RULE_HEADER.fullmatch(stripped)
            dist = RULE_DIST.fullmatch(stripped)
            if header:
                level, family = int(header.group(1)), header.group(2)
            elif dist:
                rows_left = int(dist.group(1))
            elif not RULE_OTHER.fullmatch(stripped):
                raise KitError(f"{path}:{number}: unknown line {stripped!r}")
            lines.append((text, None))
    if rows_left:
        raise KitError(f"{path}: the last table is cut short")
    return lines


def is_cap_table(family):
    # RESOVER tables hold resistance only; the other families hold
    # distance, coupling, fringe and resistance per unit length
    return family != "RESOVER"


def scale_rules(kit, out, scaled_levels):
    lines = []
    for text, row in read_rules(os.path.join(kit, RULES)):
        if row and row[0] in scaled_levels and is_cap_table(row[1]):
            columns = text.split()
            for index in (1, 2):
                columns[index] = format(float(columns[index]) * CAP_SCALE, ".9g")
            text = " ".join(columns)
        lines.append(text)
    with open(os.path.join(out, RULES), "w") as stream:
        stream.write("\n".join(lines) + "\n")


def ratio(copy, kit):
    """copy over kit; None where both are zero, which any scale leaves alone."""
    if kit == 0.0:
        return None if copy == 0.0 else float("inf")
    return copy / kit


def off(found, expected, tolerance):
    return found is not None and abs(found - expected) > tolerance


def check_rules(kit, copy, layers):
    """Problems, and per layer name the (min, max) C and R ratios."""
    kit_lines = read_rules(os.path.join(kit, RULES))
    copy_lines = read_rules(os.path.join(copy, RULES))
    if len(kit_lines) != len(copy_lines):
        return [f"{RULES}: {len(copy_lines)} lines, the kit has {len(kit_lines)}"], {}
    problems = []
    ratios = {}
    misses = {}
    for number, ((kit_text, kit_row), (copy_text, copy_row)) in enumerate(zip(kit_lines, copy_lines), 1):
        if kit_row is None or copy_row is None:
            if kit_text.strip() != copy_text.strip():
                problems.append(f"{RULES}:{number}: {copy_text.strip()!r}, the kit has {kit_text.strip()!r}")
            continue
        level, family, kit_values = kit_row
        copy_values = copy_row[2]
        if copy_row[:2] != kit_row[:2] or level > len(layers):
            problems.append(f"{RULES}:{number}: table out of place")
            continue
        layer = layers[level - 1]
        seen = ratios.setdefault(layer, {"C": [], "R": []})
        if copy_values[0] != kit_values[0]:
            problems.append(f"{RULES}:{number}: distance {copy_values[0]}, the kit has {kit_values[0]}")

        resistance = ratio(copy_values[3], kit_values[3])
        capacitance = [ratio(copy_values[index], kit_values[index]) for index in (1, 2)]
        seen["R"].extend([resistance] if resistance is not None else [])
        if is_cap_table(family):
            seen["C"].extend(value for value in capacitance if value is not None)
        expected = CAP_SCALE if layer in SCALED_LAYERS and is_cap_table(family) else 1.0
        tolerance = CAP_TOLERANCE if expected != 1.0 else SAME_TOLERANCE
        found = [("capacitance", value, expected) for value in capacitance if off(value, expected, tolerance)]
        if off(resistance, 1.0, SAME_TOLERANCE):
            found.append(("resistance", resistance, 1.0))
        for kind, value, wanted in found:
            miss = misses.setdefault((layer, kind), [0, number, family, value, wanted])
            miss[0] += 1

    # One line for each layer and kind, with its first entry
    for (layer, kind), (count, number, family, value, wanted) in misses.items():
        problems.append(f"{RULES}:{number}: {layer} {family} {kind} ratio {value:.6f}, expected {wanted:.2f} "
                        f"({count} {kind} values of {layer} off)")
    summary = {layer: {kind: (min(values), max(values)) if values else None for kind, values in seen.items()}
               for layer, seen in ratios.items()}
    return problems, summary


# ---------------------------------------------------------------------
# Layer RC of the flow
# ---------------------------------------------------------------------
def read_set_rc(path):
    """Commands in order as (command, target, options)."""
    commands = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "set_layer_rc":
                pairs = words[1:]
            elif words[0] == "set_wire_rc" and len(words) > 1 and words[1] in ("-signal", "-clock"):
                pairs = words[2:]
            else:
                raise KitError(f"{path}:{number}: unknown line {line.strip()!r}")
            if len(pairs) % 2:
                raise KitError(f"{path}:{number}: an option lacks its value in {line.strip()!r}")
            options = dict(zip(pairs[0::2], pairs[1::2]))
            if words[0] == "set_layer_rc":
                target = options.pop("-layer", None) or options.pop("-via", None)
            else:
                target = words[1]
            if not target or set(options) - {"-resistance", "-capacitance"}:
                raise KitError(f"{path}:{number}: unknown options in {line.strip()!r}")
            commands.append((words[0], target, {key: float(value) for key, value in options.items()}))
    return commands


def scaled_target(command, target):
    return command == "set_wire_rc" or target in SCALED_LAYERS


def scale_set_rc(kit, out):
    lines = [f"# The kit's {SET_RC} with capacitance on {SCALED_LAYERS[0]} to {SCALED_LAYERS[-1]} "
             f"and of the wire estimates times {CAP_SCALE:.2f}\n"]
    read_set_rc(os.path.join(kit, SET_RC))
    with open(os.path.join(kit, SET_RC)) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] in ("set_layer_rc", "set_wire_rc") and "-capacitance" in words:
                target = words[2] if words[0] == "set_layer_rc" else words[1]
                if scaled_target(words[0], target):
                    index = words.index("-capacitance") + 1
                    words[index] = format(float(words[index]) * CAP_SCALE, ".9g")
                    line = " ".join(words) + "\n"
            lines.append(line)
    with open(os.path.join(out, SET_RC), "w") as stream:
        stream.writelines(lines)


def check_set_rc(kit, copy):
    kit_commands = read_set_rc(os.path.join(kit, SET_RC))
    copy_commands = read_set_rc(os.path.join(copy, SET_RC))
    if [command[:2] for command in kit_commands] != [command[:2] for command in copy_commands]:
        return [f"{SET_RC}: the commands differ from the kit's"], {}
    problems = []
    summary = {}
    for (command, target, kit_options), (_, _, copy_options) in zip(kit_commands, copy_commands):
        if set(kit_options) != set(copy_options):
            problems.append(f"{SET_RC}: {command} {target} options differ from the kit's")
            continue
        key = target if command == "set_layer_rc" else f"wire {target}"
        summary[key] = {}
        for option, kind in (("-capacitance", "C"), ("-resistance", "R")):
            if option not in kit_options:
                continue
            found = ratio(copy_options[option], kit_options[option])
            expected = CAP_SCALE if kind == "C" and scaled_target(command, target) else 1.0
            summary[key][kind] = found
            tolerance = CAP_TOLERANCE if expected != 1.0 else SAME_TOLERANCE
            if off(found, expected, tolerance):
                problems.append(f"{SET_RC}: {command} {target} {kind} ratio {found:.6f}, expected {expected:.2f}")
    return problems, summary


# ---------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------
def prepare(out, kit):
    if os.path.realpath(out) == os.path.realpath(kit) or \
            os.path.realpath(kit).startswith(os.path.realpath(out) + os.sep):
        raise KitError(f"--out {out} would hold the kit")
    if os.path.exists(os.path.join(kit, MARKER)):
        raise KitError(f"{kit} is itself a kit copy; give the installed kit")
    if os.path.isdir(out) and os.listdir(out):
        if not os.path.exists(os.path.join(out, MARKER)):
            raise KitError(f"{out} holds other files; give an empty or earlier kit copy folder")
        shutil.rmtree(out)
    os.makedirs(os.path.join(out, LIB_DIR))
    open(os.path.join(out, MARKER), "w").close()


def link_kit(kit, out):
    """Link every kit entry that the update leaves alone, so the copy serves as PLATFORM."""
    kit_real = os.path.realpath(kit)
    for entry in sorted(os.listdir(kit)):
        if entry not in ("lib", RULES, SET_RC):
            os.symlink(os.path.join(kit_real, entry), os.path.join(out, entry))
    for entry in sorted(os.listdir(os.path.join(kit, LIB_DIR))):
        if not entry.startswith("asap7sc7p5t_"):
            os.symlink(os.path.join(kit_real, LIB_DIR, entry), os.path.join(out, LIB_DIR, entry))


def build(kit, out, jobs):
    prepare(out, kit)
    layers = routing_layers(kit)
    missing = [layer for layer in SCALED_LAYERS if layer not in layers]
    if missing:
        raise KitError(f"the technology LEF has no layer {missing[0]}")

    # Liberty
    files = liberty_set(kit)
    work = [(os.path.join(kit, LIB_DIR, name), os.path.join(out, LIB_DIR, name), flavour, name)
            for _, flavour, _, name in files]
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        banned = list(pool.map(build_liberty, work))
    found = {}
    for (corner, flavour, group, name), cells in zip(files, banned):
        found[(corner, flavour, group, name)] = cells
        listed = " ".join(base_of(cell) for cell in cells) or "-"
        print(f"kit_update: {name:46s} {len(cells):3d} banned  {listed}")
    problems = check_ban_rule(found)
    if problems:
        raise KitError("banned cells not as expected:\n  " + "\n  ".join(problems))

    # Extraction rules and layer RC
    scale_rules(kit, out, {layers.index(layer) + 1 for layer in SCALED_LAYERS})
    scale_set_rc(kit, out)
    link_kit(kit, out)

    # Banned list and manifest
    cells = sorted({cell for listed in banned for cell in listed})
    with open(os.path.join(out, "banned_cells.txt"), "w") as stream:
        stream.write("\n".join(cells) + "\n")
    liberty = {corner: {flavour: [] for flavour in FLAVOURS} for corner in CORNERS}
    for corner, flavour, _, name in files:
        liberty[corner][flavour].append(os.path.join(out, LIB_DIR, name))
    manifest = {
        "kit": os.path.realpath(kit),
        "platform": out,
        "liberty": liberty,
        "rules": os.path.join(out, RULES),
        "set_rc": os.path.join(out, SET_RC),
        "banned_cells": os.path.join(out, "banned_cells.txt"),
        "capacitance_scale": CAP_SCALE,
        "scaled_layers": SCALED_LAYERS,
    }
    with open(os.path.join(out, "manifest.json"), "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    print(f"kit_update: {len(cells)} banned cells in {len(files)} Liberty files, copy in {out}")


# ---------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------
def check(kit, copy, jobs):
    """Print the comparison and return the problems found."""
    manifest_path = os.path.join(copy, "manifest.json")
    if not os.path.isfile(manifest_path):
        return [f"no manifest in {copy}"]
    manifest = json.load(open(manifest_path))
    problems = []
    if manifest.get("kit") != os.path.realpath(kit):
        problems.append(f"the manifest names kit {manifest.get('kit')}, the check reads {os.path.realpath(kit)}")

    # Liberty
    files = liberty_set(kit)
    work = []
    for corner, flavour, group, name in files:
        listed = manifest.get("liberty", {}).get(corner, {}).get(flavour, [])
        paths = [path for path in listed if os.path.basename(path) == name]
        if len(paths) != 1:
            problems.append(f"the manifest lists {name} {len(paths)} times under {corner} {flavour}")
            paths = [os.path.join(copy, LIB_DIR, name)]
        work.append((os.path.join(kit, LIB_DIR, name), paths[0], flavour, name))
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(check_liberty, work))
    found = {}
    for (corner, flavour, group, name), (file_problems, cells) in zip(files, results):
        problems.extend(file_problems)
        found[(corner, flavour, group, name)] = cells
        print(f"check: {name:46s} {len(cells):3d} banned  {'ok' if not file_problems else 'FAIL'}")
    problems.extend(check_ban_rule(found))
    copied = {name for _, _, _, name in files}
    for entry in sorted(os.listdir(os.path.join(copy, LIB_DIR))):
        if entry.startswith("asap7sc7p5t_") and entry not in copied:
            problems.append(f"{LIB_DIR}/{entry} is a standard-cell Liberty file outside the updated set")

    listed_path = manifest.get("banned_cells", os.path.join(copy, "banned_cells.txt"))
    expected = sorted({cell for cells in found.values() for cell in cells})
    listed = open(listed_path).read().split() if os.path.isfile(listed_path) else None
    if listed != expected:
        problems.append(f"{listed_path} does not list exactly the {len(expected)} banned cells")

    # Extraction rules and layer RC
    layers = routing_layers(kit)
    for key, expected_path in (("rules", os.path.join(copy, RULES)), ("set_rc", os.path.join(copy, SET_RC))):
        if manifest.get(key) is None or os.path.realpath(manifest[key]) != os.path.realpath(expected_path):
            problems.append(f"the manifest's {key} is not {expected_path}")
        if os.path.realpath(expected_path) == os.path.realpath(os.path.join(kit, os.path.basename(expected_path))):
            problems.append(f"{expected_path} is the kit's own file")
    rule_problems, rule_ratios = check_rules(kit, copy, layers)
    rc_problems, rc_ratios = check_set_rc(kit, copy)
    problems.extend(rule_problems + rc_problems)

    # zero: every entry of the layer is 0 in both; unset: no command for it
    def span(values):
        if not values:
            return "zero"
        low, high = values
        return f"{low:.6f}" if abs(high - low) < 5e-7 else f"{low:.4f}-{high:.4f}"

    def single(value):
        return "unset" if value is None else f"{value:.6f}"

    print(f"check: {'layer':12s} {'target C':>9s} {'rules C':>13s} {'rules R':>13s} {'setRC C':>9s} {'setRC R':>9s}")
    for layer in layers:
        target = CAP_SCALE if layer in SCALED_LAYERS else 1.0
        rules = rule_ratios.get(layer, {})
        layer_rc = rc_ratios.get(layer, {})
        print(f"check: {layer:12s} {target:9.2f} {span(rules.get('C')):>13s} {span(rules.get('R')):>13s} "
              f"{single(layer_rc.get('C')):>9s} {single(layer_rc.get('R')):>9s}")
    for key in sorted(key for key in rc_ratios if key not in layers):
        print(f"check: {key:12s} {'':9s} {'':13s} {'':13s} {single(rc_ratios[key].get('C')):>9s} "
              f"{single(rc_ratios[key].get('R')):>9s}")
    missing = [layer for layer in layers if layer not in rule_ratios]
    if missing:
        problems.append(f"{RULES}: no table for {' '.join(missing)}")
    return problems


def default_kit():
    if "FLOW_HOME" not in os.environ:
        raise KitError("FLOW_HOME is not set; give --kit")
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", help="installed kit (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default="build/kit_update")
    parser.add_argument("--check", metavar="DIR", help="check an existing copy only")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    try:
        kit = args.kit or default_kit()
        if not os.path.isfile(os.path.join(kit, RULES)):
            raise KitError(f"{kit} is not an ASAP7 platform folder")
        if not args.check:
            build(kit, args.out, args.jobs)
        copy = args.check or args.out
        problems = check(kit, copy, args.jobs)
    except (KitError, OSError, ValueError, KeyError) as error:
        print(f"ERROR kit_update: {error}")
        if not args.check:
            remove_manifest(args.out)
        return 2

    if problems:
        for problem in problems:
            print(f"ERROR kit_update: {problem}")
        print(f"kit_update: FAIL, {len(problems)} problems in {copy}")
        if not args.check:
            remove_manifest(args.out)
        return 1
    print(f"kit_update: PASS, {copy} matches the kit update")
    return 0


def remove_manifest(out):
    path = os.path.join(out, "manifest.json")
    if os.path.isfile(path) and os.path.exists(os.path.join(out, MARKER)):
        os.remove(path)


if __name__ == "__main__":
    sys.exit(main())
