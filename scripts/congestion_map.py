#!/usr/bin/env python3
# =====================================================================
# congestion_map.py  Picture of global-route overflow from its report
# =====================================================================
"""Draw the overflowing gcells of a global-route congestion report.

usage: congestion_map.py --report congestion.rpt --die W H --out map.png
                         [--box X0 Y0 X1 Y1 ..] [--scale PIXELS_PER_UM]

Horizontal overflow is drawn in red, vertical in blue, brighter for more
tracks over. Each --box (a partition, say) is outlined in grey. A report
with no violation entry and no final summary is an error, since an empty
picture would read as a clean route.
"""

import argparse
import re
import struct
import sys
import zlib

ENTRY = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n\tcomment: capacity:(\d+) usage:(\d+) "
    r"congestion:(\d+)\n\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--box", nargs=4, type=float, action="append", default=[])
    parser.add_argument("--scale", type=float, default=3.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.report).read()
    entries = ENTRY.findall(text)
    if not entries and "violation type" in text:
        print("congestion_map: the report has entries that this script can not read", file=sys.stderr)
        return 1
    if not entries:
        print("congestion_map: no overflow entry in the report", file=sys.stderr)
        return 1

    width = int(args.die[0] * args.scale) + 1
    height = int(args.die[1] * args.scale) + 1
    red = [0] * (width * height)
    blue = [0] * (width * height)
    for kind, _capacity, _usage, over, x0, y0, x1, y1 in entries:
        plane = red if kind == "Horizontal" else blue
        for py in range(int(float(y0) * args.scale), int(float(y1) * args.scale) + 1):
            for px in range(int(float(x0) * args.scale), int(float(x1) * args.scale) + 1):
                if 0 <= px < width and 0 <= py < height:
                    index = (height - 1 - py) * width + px
                    plane[index] = max(plane[index], int(over))

    pixels = bytearray(width * height * 3)
    for index in range(width * height):
        pixels[index * 3] = min(255, red[index] * 40)
        pixels[index * 3 + 2] = min(255, blue[index] * 40)

    def outline(x0, y0, x1, y1):
        for px in range(int(x0 * args.scale), int(x1 * args.scale) + 1):
            for py in (int(y0 * args.scale), int(y1 * args.scale)):
                if 0 <= px < width and 0 <= py < height:
                    pixels[((height - 1 - py) * width + px) * 3:((height - 1 - py) * width + px) * 3 + 3] = b"\x80\x80\x80"
        for py in range(int(y0 * args.scale), int(y1 * args.scale) + 1):
            for px in (int(x0 * args.scale), int(x1 * args.scale)):
                if 0 <= px < width and 0 <= py < height:
                    pixels[((height - 1 - py) * width + px) * 3:((height - 1 - py) * width + px) * 3 + 3] = b"\x80\x80\x80"

    outline(0, 0, args.die[0], args.die[1])
    for box in args.box:
        outline(*box)
    write_png(args.out, width, height, pixels)
    total = sum(int(entry[3]) for entry in entries)
    print(f"congestion_map: {len(entries)} gcells, {total} tracks over, picture {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
