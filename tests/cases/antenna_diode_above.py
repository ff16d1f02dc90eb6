# ------------------------------------------------------------
# antenna_diode_above.py   gate on long Metal1, diode via Metal2
# ------------------------------------------------------------

# An inverter input runs 300 um on Metal1 (ratio about 410), and its only
# diode joins through Metal2. The kit's deck passes this; the strict
# deck must report Ant.b_Metal1.

import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
cells = db.Layout()
cells.read(kit)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")

# cells
for name, x in (("sg13g2_inv_1", 0.0), ("sg13g2_antennanp", -310.0)):
    cell = layout.create_cell(name)
    cell.copy_tree(cells.cell(name))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))

metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)

# gate wire from the inverter's A pin
top.shapes(metal1).insert(db.DBox(-300.0, 1.52, 0.625, 1.85))
top.shapes(via1).insert(db.DBox(-299.8, 1.59, -299.61, 1.78))

# diode, joined on Metal2
top.shapes(metal1).insert(db.DBox(-309.62, 1.52, -309.37, 1.85))
top.shapes(via1).insert(db.DBox(-309.6, 1.59, -309.41, 1.78))
top.shapes(metal2).insert(db.DBox(-309.7, 1.5, -299.5, 1.87))

layout.write(sys.argv[1])
