#!/usr/bin/env python3
# ------------------------------------------------------------
# spare_map.py   spare groups marked on a placed level
# ------------------------------------------------------------
"""Draw a DEF's cells grey, blocks and SRAMs dark, the spare groups red
with a frame, and the spare cells that a change has connected (those on
nets named status_eco_*) blue. A DEF without spare cells stops the
script."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import read_sizes, write_png  # noqa: E402

PLACED = re.compile(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")


def read_cells(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y, orient in PLACED.findall(components):
        if master not in sizes:
            sys.exit(f"spare_map: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, float(x) / units, float(y) / units, width, height))
    used = set()
    nets = text[text.index("\nNETS"):] if "\nNETS" in text else ""
    for block in re.finditer(r"- (status_eco_\S+)(.*?);", nets, re.S):
        used.update(re.findall(r"\( (spare_\S+) \S+ \)", block.group(2)))
    return die, cells, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=300)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, cells, used = read_cells(args.def_path, read_sizes(args.lef))
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([255, 255, 255] * width * height)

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

    groups = {}
    for name, master, x, y, cell_width, cell_height in cells:
        box = (x, y, x + cell_width, y + cell_height)
        match = re.match(r"spare_(\d\d)_", name)
        if match:
            groups.setdefault(match.group(1), []).append((name, box))
        elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        elif master.startswith("sg13g2_"):
            fill(box, (205, 205, 205))
        else:
            fill(box, (120, 120, 120))
            fill(box, (60, 60, 60), outline=True)
    if not groups:
        sys.exit(f"spare_map: no spare cell in {args.def_path}")

    frame = 6 / scale
    for group, members in groups.items():
        x0 = min(box[0] for _, box in members) - frame
        y0 = min(box[1] for _, box in members) - frame
        x1 = max(box[2] for _, box in members) + frame
        y1 = max(box[3] for _, box in members) + frame
        fill((x0, y0, x1, y1), (255, 225, 225))
        for name, box in members:
            fill(box, (30, 60, 220) if name in used else (220, 30, 30))
        fill((x0, y0, x1, y1), (200, 0, 0), outline=True)
    fill(die, (0, 0, 0), outline=True)

    write_png(args.out, width, height, pixels)
    print(f"spare_map: {len(groups)} groups, {len(used)} spare cells in use, {len(cells)} cells drawn")


if __name__ == "__main__":
    main()
