#!/usr/bin/env python3
# ------------------------------------------------------------
# congestion_map.py   global-route overflow drawn over the floorplan
# ------------------------------------------------------------
"""Draw the gcell edges of a congestion report over the macros of a DEF.

Horizontal overflow is drawn red, vertical overflow blue, and the colour
deepens with the tracks missing. The report must parse in full: a block
that is not understood stops the script.
"""

import argparse
import re
import struct
import sys
import zlib

REPORT_ITEM = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\tsrcs:[^\n]*\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer [^\n]*\n?")


def read_report(path):
    text = open(path).read()
    items = []
    position = 0
    for match in REPORT_ITEM.finditer(text):
        if text[position:match.start()].strip():
            sys.exit(f"congestion_map: unread text in {path} at offset {position}")
        position = match.end()
        direction, _, _, missing = match.group(1, 2, 3, 4)
        box = [float(value) for value in match.group(5, 6, 7, 8)]
        items.append((direction, int(missing), box))
    if text[position:].strip():
        sys.exit(f"congestion_map: unread text at the end of {path}")
    return items


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
    for name, master, x, y, orient in placed.findall(text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((float(x) / units, float(y) / units, width, height))
    return die, macros


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    items = read_report(args.report)
    die, macros = read_def(args.def_path, read_sizes(args.lef))
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([250, 250, 250] * width * height)

    def fill(box, colour, outline=False):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height - 1, int((die[3] - box[1]) * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for x, y, macro_width, macro_height in macros:
        fill((x, y, x + macro_width, y + macro_height), (200, 200, 200))
        fill((x, y, x + macro_width, y + macro_height), (90, 90, 90), outline=True)
    fill(die, (0, 0, 0), outline=True)

    totals = {"Horizontal": 0, "Vertical": 0}
    for direction, missing, box in items:
        totals[direction] += missing
        strength = min(1.0, 0.35 + 0.15 * missing)
        fade = int(255 * (1 - strength))
        colour = (255, fade, fade) if direction == "Horizontal" else (fade, fade, 255)
        grown = (box[0] - 2 / scale, box[1] - 2 / scale, box[2] + 2 / scale, box[3] + 2 / scale)
        fill(grown, colour)

    write_png(args.out, width, height, pixels)
    print(f"congestion_map: {len(items)} gcell edges, horizontal {totals['Horizontal']} and "
          f"vertical {totals['Vertical']} tracks over, {len(macros)} macros drawn")


if __name__ == "__main__":
    main()
