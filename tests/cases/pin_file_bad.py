#!/usr/bin/env python3
# =====================================================================
# pin_file_bad.py  Bad placed DEF for the pin-file rule
# =====================================================================
"""Writes a copy of a placed DEF in which one pin on the north edge is
moved by one track of its layer along the edge, so that check_floorplan's
pins:file rule must fail on it.

usage: pin_file_bad.py --def PLACED.def --pin NAME --out BAD.def
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    entry = re.compile(r"- " + re.escape(args.pin) + r" \+ NET .*?\+ LAYER (\S+) .*?\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;",
                       re.S)
    match = entry.search(text, text.find("\nPINS "))
    if not match:
        print(f"pin_file_bad: no placed pin {args.pin}", file=sys.stderr)
        return 2
    layer = match.group(1)
    track = re.search(r"^TRACKS\s+X\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+" + layer + r"\s*;", text, re.M)
    if not track:
        print(f"pin_file_bad: no X tracks of {layer}", file=sys.stderr)
        return 2
    x, y = int(match.group(3)), int(match.group(4))
    moved_x = x + int(track.group(1))
    head = text[match.start():match.start(3)]
    moved = f"{head}{moved_x} {y} ) N ;"
    open(args.out, "w").write(text[:match.start()] + moved + text[match.end():])
    print(f"pin_file_bad: {args.pin} on {layer} moved from x {x} to {moved_x} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
