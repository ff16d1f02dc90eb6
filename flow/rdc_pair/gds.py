# ------------------------------------------------------------
# gds.py   rdc_pair GDS from the final DEF and kit cells
# ------------------------------------------------------------

import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cell_dir = os.path.join(kit, "libs.ref", "sg13g2_stdcell")

# ------------------------------------------------------------
# reader set-up
# ------------------------------------------------------------
# LEF paths are given in full, since a relative path counts from the
# DEF's folder and a missed LEF drops every via without an error. Cells
# take their layout from the kit's GDS, read where it lies.
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = [
    os.path.join(cell_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(cell_dir, "lef", "sg13g2_stdcell.lef"),
]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.join(cell_dir, "gds", "sg13g2_stdcell.gds")]
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001

options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)

# ------------------------------------------------------------
# checks
# ------------------------------------------------------------
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

empty = sorted(
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty()
)
if empty:
    sys.exit(f"gds: cells without layout: {' '.join(empty[:20])}")

masters = set()
for index in top.each_child_cell():
    masters.add(layout.cell(index).name)
print(f"gds: top cell {top.name}, {len(masters)} masters, dbu {layout.dbu}")

# ------------------------------------------------------------
# output
# ------------------------------------------------------------
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_path, save)
print(f"gds: wrote {gds_path}")
