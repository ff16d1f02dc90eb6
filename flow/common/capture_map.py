#!/usr/bin/env python3
# ------------------------------------------------------------
# capture_map.py   the cells that the capture ECO added, drawn
#                  over the placement of a level
# ------------------------------------------------------------
"""Draw every placed cell of a DEF in grey, and the cells that the
capture ECO stage listed in its report (reports/8_capture_cells.txt) in
red, each grown to a few pixels so that single cells show. A listed cell
that the DEF lacks stops the script.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import read_def, read_sizes, write_png  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.split()[0] for line in open(args.cells) if line.strip()]
    if not names:
        sys.exit(f"capture_map: no cell listed in {args.cells}")
    sizes = read_sizes(args.lef)
    die, _ = read_def(args.def_path, sizes)

    # Each component with its place, read as read_def reads blocks
    import re
    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
    cells = {}
    for name, master, x, y, _orient in placed.findall(text):
        if master in sizes and not master.startswith("sg13g2_fill"):
            cells[name.replace("\\", "")] = (float(x) / units, float(y) / units) + sizes[master]
    missing = [name for name in names if name.replace("\\", "") not in cells]
    if missing:
        sys.exit(f"capture_map: {len(missing)} listed cells are not placed in the DEF, first {missing[0]}")

    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([250, 250, 250] * width * height)

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height - 1, int((die[3] - box[1]) * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for x, y, cell_width, cell_height in cells.values():
        fill((x, y, x + cell_width, y + cell_height), (205, 205, 205))
    grow = 2.0 / scale
    for name in names:
        x, y, cell_width, cell_height = cells[name.replace("\\", "")]
        fill((x - grow, y - grow, x + cell_width + grow, y + cell_height + grow), (210, 30, 30))

    write_png(args.out, width, height, pixels)
    print(f"capture_map: {len(cells)} cells drawn, {len(names)} added by the capture ECO in red")


if __name__ == "__main__":
    main()
