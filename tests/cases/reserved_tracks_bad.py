#!/usr/bin/env python3
# =====================================================================
# reserved_tracks_bad.py  Bad routed DEF for the reserved-track check
# =====================================================================
"""Writes a copy of a routed DEF in which the first vertical M7 wire of a
signal net is moved onto the nearest reserved M7 track (every third X
track from the first), so that check_floorplan's reserved_tracks rule
must fail on it.

usage: reserved_tracks_bad.py --def ROUTED.def --out BAD.def
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    track = re.search(r"^TRACKS\s+X\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+M7\s*;", text, re.M)
    nets = text.find("\nNETS ")
    if not track or nets < 0:
        print("reserved_tracks_bad: no M7 X tracks or no NETS section", file=sys.stderr)
        return 2
    start, step = int(track.group(1)), int(track.group(2))
    wire = re.compile(r"(NEW|ROUTED) M7 \( (-?\d+) (-?\d+) \) \( \* (-?\d+) \)")
    match = wire.search(text, nets)
    if not match:
        print("reserved_tracks_bad: no vertical M7 wire in NETS", file=sys.stderr)
        return 2
    x = int(match.group(2))
    reserved = start + round((x - start) / (3 * step)) * 3 * step
    moved = f"{match.group(1)} M7 ( {reserved} {match.group(3)} ) ( * {match.group(4)} )"
    open(args.out, "w").write(text[:match.start()] + moved + text[match.end():])
    print(f"reserved_tracks_bad: M7 wire at x {x} moved to reserved x {reserved} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
