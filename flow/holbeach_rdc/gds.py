# ------------------------------------------------------------
# gds.py   holbeach_rdc GDS merge from the final DEF
# ------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the final DEF with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--gds", action="append", default=[], help="GDS of a hardened block")
    args = parser.parse_args()

    # kit views
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
    sram_name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
    lef_files = [
        os.path.join(cells, "lef", "sg13g2_tech.lef"),
        os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
        os.path.join(sram, "lef", sram_name + ".lef"),
    ] + [os.path.abspath(path) for path in args.lef]
    gds_files = [
        os.path.join(cells, "gds", "sg13g2_stdcell.gds"),
        os.path.join(sram, "gds", sram_name + ".gds"),
    ] + [os.path.abspath(path) for path in args.gds]

    # read the DEF
    # Cells found in a GDS take its layout; any other macro keeps the
    # geometry of its LEF, so that a block without a GDS still shows.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = gds_files
    lefdef.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.top_cell()

    # report
    placed = [layout.cell(index) for index in top.each_child_cell()]
    print(f"gds: top cell {top.name}, {len(placed)} masters placed, {len(gds_files)} GDS files")
    for cell in placed:
        if cell.is_empty():
            print(f"gds: {cell.name} has no layout")
    if not args.gds:
        print("gds: no partition GDS given, so rdc_pair is merged as an empty cell")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
