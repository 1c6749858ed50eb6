#!/usr/bin/env python3
# =====================================================================
# vt_share.py  SLVT share of a level's standard cells
# =====================================================================
"""Count a level's standard cells by threshold voltage and hold the SLVT share to its limit.

usage: vt_share.py --level NAME --netlist FILE.v --limit-pct PCT
                   [--macro PATTERN ..] [--physical PATTERN ..]

Standard cells are the kit's masters, named *_ASAP7_75t_R, _L, _SL or
_SRAM. The share is that of SLVT among the logic cells, which are all
standard cells but the physical-only ones (tap, fill and decap cells,
matched by --physical). Physical-only cells are counted and shown with
the share they would give, but don't count against the limit. Masters
that match --macro (SRAMs, partitions) are left out. Any other master
stops the check.

The exit code is 0 when the share is at most the limit, 1 when it is
above, and 2 when the netlist can't be read or holds an unknown master.
"""

import argparse
import collections
import fnmatch
import os
import re
import sys
import traceback
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cells import InputError, leaf_counts  # noqa: E402

STANDARD_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL|SRAM)")
VT_ORDER = ["R", "L", "SL", "SRAM"]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit-pct", required=True)
    parser.add_argument("--macro", nargs="*", default=[])
    parser.add_argument("--physical", nargs="*", default=["TAPCELL*", "FILLER*", "DECAP*"])
    args = parser.parse_args()
    limit = Fraction(args.limit_pct)

    print(f"vt_share: {args.level} ({args.netlist})")
    try:
        top, counts = leaf_counts(args.netlist)
        if top != args.level:
            raise InputError(f"netlist {args.netlist}: top module is {top}, not {args.level}")
    except InputError as error:
        print(f"FAIL SLVT share: {args.level}: {error}")
        return 2

    # Cells by group and Vt
    table = {"logic": collections.Counter(), "physical": collections.Counter()}
    macros = collections.Counter()
    unknown = collections.Counter()
    for master, count in counts.items():
        vt = STANDARD_CELL.fullmatch(master)
        if vt:
            group = "physical" if any(fnmatch.fnmatchcase(master, p) for p in args.physical) else "logic"
            table[group][vt.group(1)] += count
        elif any(fnmatch.fnmatchcase(master, p) for p in args.macro):
            macros[master] += count
        else:
            unknown[master] += count

    print()
    print(f"  {'cells':<10}" + "".join(f"  {VT_NAMES[vt]:>8}" for vt in VT_ORDER) + f"  {'total':>8}")
    for group in ("logic", "physical"):
        row = table[group]
        print(f"  {group:<10}" + "".join(f"  {row[vt]:>8,}" for vt in VT_ORDER) + f"  {sum(row.values()):>8,}")
    if macros:
        print("  left out  " + ", ".join(f"{name} {count}" for name, count in sorted(macros.items())))

    logic = sum(table["logic"].values())
    slvt = table["logic"]["SL"]
    everything = logic + sum(table["physical"].values())
    with_physical = slvt + table["physical"]["SL"]
    print()
    print(f"  SLVT share of logic cells          {percent(slvt, logic):6.2f}%  ({slvt:,} of {logic:,})")
    print(f"  with tap, fill and decap cells     {percent(with_physical, everything):6.2f}%  "
          f"({with_physical:,} of {everything:,}, not held to the limit)")
    print()

    if unknown:
        names = ", ".join(f"{name} {count}" for name, count in sorted(unknown.items())[:8])
        print(f"FAIL SLVT share: {args.level}: masters neither standard cell nor macro: {names}")
        return 2
    if logic == 0:
        print(f"FAIL SLVT share: {args.level}: no logic cell")
        return 2
    if slvt * 100 > limit * logic:
        print(f"FAIL SLVT share: {args.level}: {percent(slvt, logic):.2f}% above {float(limit):g}%")
        return 1
    print(f"PASS SLVT share: {args.level}: {percent(slvt, logic):.2f}% within {float(limit):g}%")
    return 0


if __name__ == "__main__":
    # A crash must not pass for exit 1, a share above the limit
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
