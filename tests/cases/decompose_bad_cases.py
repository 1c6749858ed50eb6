#!/usr/bin/env python3
# =====================================================================
# decompose_bad_cases.py  Broken copies of the ECO replacement table
# =====================================================================
"""Write one copy of the replacement table for each bad row.

usage: decompose_bad_cases.py --table TABLE --bad ROWS --out FOLDER

Each case of ROWS replaces the table's row for its banned cell (a row
of the banned name alone removes it). FOLDER/NAME.case is a shell
fragment with the case's name, its table and the text that the check
must print.
"""

import argparse
import os
import shlex
import sys


def fail(message):
    sys.exit(f"decompose_bad_cases: {message}")


def read_cases(path):
    cases = []
    for line in open(path):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        key, _, value = text.partition(" ")
        value = value.strip()
        if key == "case":
            cases.append({"name": value})
        elif key in ("row", "expect") and cases:
            cases[-1][key] = value
        else:
            fail(f"cannot read '{text}' in {path}")
    for case in cases:
        if "row" not in case or "expect" not in case:
            fail(f"case {case['name']} needs a row and an expect line")
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("--bad", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.table).read().splitlines()
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        os.remove(os.path.join(args.out, name))

    for case in read_cases(args.bad):
        banned = case["row"].split()[0]
        replaced = False
        table = []
        for line in lines:
            words = line.split("#", 1)[0].split()
            if words and words[0] == banned:
                replaced = True
                if len(case["row"].split()) > 1:
                    table.append(case["row"])
                continue
            table.append(line)
        if not replaced:
            fail(f"case {case['name']}: the table has no row for {banned}")
        path = os.path.join(args.out, f"{case['name']}.txt")
        open(path, "w").write("\n".join(table) + "\n")
        with open(os.path.join(args.out, f"{case['name']}.case"), "w") as fragment:
            fragment.write(f"NAME={case['name']}\nTABLE={path}\nEXPECT={shlex.quote(case['expect'])}\n")
    print(f"decompose_bad_cases: {len(read_cases(args.bad))} cases in {args.out}")


if __name__ == "__main__":
    main()
