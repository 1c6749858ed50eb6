#!/usr/bin/env python3
# =====================================================================
# cfg_fields_bad.py  RTL copy whose hub changes a configuration field
# =====================================================================
"""Copy the top's RTL to a folder with one fault in core_hub.

usage: cfg_fields_bad.py --design DESIGN.json --out FOLDER

The faulty hub inverts its held write data on the edge that raises
cfg_valid, which the two-cycle timing of the configuration bus forbids.
The assertion cfg_fields_held must then fail in any bench run that
writes a bank register. The copy keeps the design file's paths, and the
run stops if a replaced line is not found exactly once.
"""

import argparse
import json
import os
import shutil
import sys

FILE = "rtl/core_hub.sv"
EDITS = [
    ("        if (take) begin\n            access_write <= cross_write;",
     "        if (take || state == DECODE) begin\n            access_write <= cross_write;"),
    ("            access_wdata <= cross_wdata;",
     "            access_wdata <= take ? cross_wdata : ~access_wdata;"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = json.load(open(args.design))["files"]
    if FILE not in files:
        sys.exit(f"cfg_fields_bad: {FILE} is not in {args.design}")
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    for path in files:
        target = os.path.join(args.out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)

    target = os.path.join(args.out, FILE)
    text = open(target).read()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"cfg_fields_bad: {old.strip()!r} found {text.count(old)} times in {FILE}")
        text = text.replace(old, new)
    open(target, "w").write(text)
    print(f"cfg_fields_bad: {target} written")


if __name__ == "__main__":
    main()
