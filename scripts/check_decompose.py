#!/usr/bin/env python3
# =====================================================================
# check_decompose.py  Function check of the ECO replacement table
# =====================================================================
"""Prove each row of the replacement table against the Liberty functions.

usage: check_decompose.py --table TABLE --lib LIBERTY.. [--banned LIST]

For every row and every Vt flavour it names, the replacement network is
evaluated over all input values and compared with the banned cell's
function. The check also fails where a replacement cell is missing,
banned or marked dont_use, where a swap changes the pin names, where an
input of the banned cell is left unread, and where a banned master of
the libraries has no row. The banned masters are those that the kit
update's rule names in the libraries read (XOR2xp5, XNOR2xp5 and every
AOI or OAI cell at xp33, A2O1A1Ixp33 and O2A1O1Ixp33) and those of LIST (one a line). Exit 0 only if
every row passes.
"""

import argparse
import gzip
import itertools
import re
import sys

FLAVOURS = {"R": "_ASAP7_75t_R", "L": "_ASAP7_75t_L", "SL": "_ASAP7_75t_SL", "SRAM": "_ASAP7_75t_SRAM"}
BAN_RULE = re.compile(r"^(XOR2xp5|XNOR2xp5|AOI\d+xp33|OAI\d+xp33|A2O1A1Ixp33|O2A1O1Ixp33)_ASAP7_75t_(R|L|SL|SRAM)$")
CELL_CALL = re.compile(r"^(\w+)\((.*)\)$")


class TableError(Exception):
    pass


# ---------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Cells by name: {'inputs': [..], 'outputs': {pin: function}, 'dont_use': bool}."""
    cells = {}
    group_open = re.compile(r"^\s*(\w+)\s*\(\s*\"?([\w]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        with open_text(path) as liberty:
            for line in liberty:
                opened = group_open.match(line)
                if opened:
                    kind, name = opened.groups()
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = cells[name] = {"inputs": [], "outputs": {}, "dont_use": False}
                    elif kind == "pin" and len(stack) >= 2 and stack[-2][0] == "cell":
                        pin = {"name": name, "direction": None, "function": None}
                        cell.setdefault("pins", []).append(pin)
                else:
                    found = attribute.match(line)
                    if found and stack:
                        key, value = found.groups()
                        where = stack[-1][0]
                        if where == "cell" and key == "dont_use":
                            cell["dont_use"] = value.strip() == "true"
                        elif where == "pin" and len(stack) >= 2 and stack[-2][0] == "cell" and key in pin:
                            pin[key] = value.strip()
                closes = line.count("}") - line.count("{") + (1 if opened else 0)
                for _ in range(max(0, closes)):
                    if stack:
                        stack.pop()
    for cell in cells.values():
        for pin in cell.pop("pins", []):
            if pin["direction"] == "input":
                cell["inputs"].append(pin["name"])
            elif pin["direction"] == "output":
                cell["outputs"][pin["name"]] = pin["function"]
    return cells


# ---------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------
def evaluate(function, values):
    """Value of a Liberty function string under {pin: bool}."""
    tokens = re.findall(r"\w+|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = expression()
            if take() != ")":
                raise TableError(f"unbalanced parenthesis in '{function}'")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise TableError(f"'{function}' names {token}, which is not an input")
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def expression():
        value = product()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = product()
            value = (value != other) if operator == "^" else (value or other)
        return value

    result = expression()
    if position != len(tokens):
        raise TableError(f"cannot read '{function}'")
    return result


# ---------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------
def read_table(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 3)
            if len(fields) < 3:
                raise TableError(f"{path}:{number}: a row needs banned cell, flavours and replacement")
            banned, flavours, replacement = fields[:3]
            for flavour in flavours.split(","):
                if flavour not in FLAVOURS:
                    raise TableError(f"{path}:{number}: unknown Vt flavour {flavour}")
            rows.append({"line": number, "banned": banned, "flavours": flavours.split(","),
                         "cells": parse_replacement(replacement, path, number)})
    return rows


def parse_replacement(text, path, number):
    """[(master, {pin: net})]; a lone name without pins is a swap."""
    cells = []
    for part in text.split("+"):
        if re.fullmatch(r"\w+", part):
            cells.append((part, None))
            continue
        match = CELL_CALL.match(part)
        if not match:
            raise TableError(f"{path}:{number}: cannot read '{part}'")
        pins = {}
        for pair in match.group(2).split(","):
            pin, _, net = pair.partition("=")
            if not pin or not net or pin in pins:
                raise TableError(f"{path}:{number}: bad pin map '{pair}' in {match.group(1)}")
            pins[pin] = net
        cells.append((match.group(1), pins))
    if len(cells) > 1 and any(pins is None for _, pins in cells):
        raise TableError(f"{path}:{number}: a swap stands alone")
    return cells


# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
def check_row(row, flavour, library, banned):
    """Faults of one row in one flavour, as strings."""
    suffix = FLAVOURS[flavour]
    name = row["banned"] + suffix
    faults = []
    if name not in library:
        return [f"{name} is not in the libraries"]
    if name not in banned:
        faults.append(f"{name} is not banned")
    cell = library[name]
    if len(cell["outputs"]) != 1:
        return faults + [f"{name} has {len(cell['outputs'])} outputs"]
    output, function = next(iter(cell["outputs"].items()))

    network = []
    for master, pins in row["cells"]:
        full = master + suffix
        if full not in library:
            return faults + [f"{full} is not in the libraries"]
        if full in banned or library[full]["dont_use"]:
            faults.append(f"{full} is banned or dont_use")
        replacement = library[full]
        if pins is None:
            if set(replacement["inputs"]) != set(cell["inputs"]) or set(replacement["outputs"]) != {output}:
                faults.append(f"{full} does not have the pins of {name}")
            pins = {pin: pin for pin in replacement["inputs"] + [output]}
        wanted = set(replacement["inputs"]) | set(replacement["outputs"])
        if set(pins) != wanted:
            faults.append(f"{full}: pins mapped {sorted(pins)}, the cell has {sorted(wanted)}")
        network.append((full, replacement, pins))
    if faults:
        return faults

    # Nets: the banned cell's inputs, the inner nets, and its output last
    driven = set(cell["inputs"])
    read = set()
    for full, replacement, pins in network:
        for pin in replacement["inputs"]:
            if pins[pin] not in driven:
                faults.append(f"{full}/{pin} reads {pins[pin]}, which nothing drives before it")
            read.add(pins[pin])
        for pin in replacement["outputs"]:
            if pins[pin] in driven:
                faults.append(f"{full}/{pin} drives {pins[pin]} a second time")
            driven.add(pins[pin])
    unread = set(cell["inputs"]) - read
    if unread:
        faults.append(f"inputs {sorted(unread)} of {name} are read by no replacement cell")
    last_full, last_cell, last_pins = network[-1]
    if list(last_pins[pin] for pin in last_cell["outputs"]) != [output]:
        faults.append(f"the last cell {last_full} does not drive {output}")
    if faults:
        return faults

    # Truth table
    for bits in itertools.product((False, True), repeat=len(cell["inputs"])):
        nets = dict(zip(cell["inputs"], bits))
        for full, replacement, pins in network:
            values = {pin: nets[pins[pin]] for pin in replacement["inputs"]}
            for pin, pin_function in replacement["outputs"].items():
                nets[pins[pin]] = evaluate(pin_function, values)
        expected = evaluate(function, dict(zip(cell["inputs"], bits)))
        if nets[output] != expected:
            vector = " ".join(f"{pin}={int(bit)}" for pin, bit in zip(cell["inputs"], bits))
            return [f"{name} differs at {vector}: {output}={int(expected)}, replacement gives {int(nets[output])}"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--banned", help="banned masters, one a line")
    args = parser.parse_args()

    try:
        library = read_liberty(args.lib)
        rows = read_table(args.table)
    except (OSError, TableError) as error:
        sys.exit(f"check_decompose: {error}")
    if not library:
        sys.exit("check_decompose: no cells in the Liberty files")

    banned = {name for name in library if BAN_RULE.match(name)}
    if args.banned:
        try:
            with open(args.banned) as listing:
                banned |= {line.split("#", 1)[0].strip() for line in listing} - {""}
        except OSError as error:
            sys.exit(f"check_decompose: {error}")
    if not banned:
        sys.exit("check_decompose: the banned list is empty")

    failures = 0
    covered = set()
    for row in rows:
        for flavour in row["flavours"]:
            name = row["banned"] + FLAVOURS[flavour]
            if name in covered:
                print(f"FAIL  line {row['line']}  {name} has a second row")
                failures += 1
                continue
            covered.add(name)
            try:
                faults = check_row(row, flavour, library, banned)
            except TableError as error:
                faults = [str(error)]
            for fault in faults:
                print(f"FAIL  line {row['line']}  {fault}")
            failures += bool(faults)
            if not faults:
                cells = " + ".join(master + FLAVOURS[flavour] for master, _ in row["cells"])
                print(f"PASS  line {row['line']}  {name} -> {cells}")

    uncovered = sorted(name for name in banned if name in library and name not in covered)
    for name in uncovered:
        print(f"FAIL  {name} is banned and has no row")
    missing = sorted(name for name in banned if name not in library)
    for name in missing:
        print(f"FAIL  {name} is banned and not in the libraries read")
    failures += len(uncovered) + len(missing)

    print(f"check_decompose: {len(covered)} banned masters in {len(rows)} rows, {failures} failing")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
