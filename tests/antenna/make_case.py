"""Writes a small layout whose inverter input carries a long Metal2 plate.

With 'diode' as the third argument, a kit diode beside the inverter is joined
to the input on Metal1, which the strict antenna deck must accept; without it
the deck must report the input.
"""
import os
import sys

import klayout.db as db

out, top_name = sys.argv[1], sys.argv[2]
with_diode = len(sys.argv) > 3 and sys.argv[3] == "diode"

layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
top = layout.create_cell(top_name)
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)

inverter = layout.cell("sg13g2_inv_1")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))

# PLATE
# About 80 um2 of Metal2 on a gate of about 0.25 um2.
top.shapes(via1).insert(db.DBox(0.3725, 1.59, 0.5625, 1.78))
top.shapes(metal2).insert(db.DBox(0.3, 1.55, 40.3, 3.55))

# DIODE
if with_diode:
    diode = layout.cell("sg13g2_antennanp")
    top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(-2.4, 0)))
    pin = None
    for shape in diode.shapes(metal1).each():
        box = shape.dbbox()
        if box.bottom > 0.3 and box.top < 3.4:
            pin = box
    if pin is None:
        sys.exit("no Metal1 pin in sg13g2_antennanp")
    top.shapes(metal1).insert(db.DBox(pin.left - 2.4, 1.52, 0.625, 1.85))

options = db.SaveLayoutOptions()
options.add_cell(top.cell_index())
layout.write(out, options)
