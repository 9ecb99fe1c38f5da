import os
import sys

import klayout.db as db
import pya

source = os.environ["GDS_IN"]
target = os.environ["GDS_OUT"]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu

# The die outline is the routed design's.
with open(os.environ["DEF_IN"]) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            corners = [float(value) for value in line.replace("(", " ").replace(")", " ").split()[1:5]]
            die_side = (corners[2] - corners[0]) / def_units
            break


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# SEAL RING
# The kit's seal ring PCell, drawn at the die outline and flattened into the
# top cell, since the sign-off holds every instance to the database.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("SG13_dev PCell library not found: run klayout with -n sg13g2 and KLAYOUT_PATH set")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float("".join(c for c in str(defaults["edgeBox"].default) if c in "0123456789.") or 0.0)
ring_side = die_side - 2 * edge_box
variant = layout.add_pcell_variant(library, declaration.id(), {"w": f"{ring_side}u", "l": f"{ring_side}u"})
ring_box = layout.cell(variant).bbox()
shift = db.Trans(db.Vector(-ring_box.left, -ring_box.bottom))
instance = top.insert(db.CellInstArray(variant, shift))
outline = layout.cell(variant).bbox().transformed(shift)
instance.flatten()
layout.cleanup()
print(f"seal ring {ring_side:.1f} um, outline {outline}")

# KEEP-OUTS
# Fill stays clear of the seal ring band, of the pad ring and bond pads, and
# of the SRAMs on the layers they use. Device-layer fill also stays off every
# cell.
die = db.Box(0, 0, um(die_side), um(die_side))
inner = db.Region(die.enlarged(-um(80.0), -um(80.0)))
cells = db.Region()
pads = db.Region()
macros = db.Region()
for child in top.each_inst():
    name = child.cell.name
    box = child.bbox()
    cells.insert(box)
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(box)
    elif name.startswith("RM_IHPSG13"):
        macros.insert(box)
cells.merge()
pads.merge()
macros.merge()


def tiles(area, width, height, pitch_x, pitch_y, offset=(0.0, 0.0)):
    """Boxes on a regular grid that lie wholly inside area."""
    frame = area.bbox()
    boxes = db.Region()
    x0 = frame.left + um(offset[0])
    y0 = frame.bottom + um(offset[1])
    y = y0
    while y + um(height) <= frame.top:
        x = x0
        while x + um(width) <= frame.right:
            boxes.insert(db.Box(x, y, x + um(width), y + um(height)))
            x += um(pitch_x)
        y += um(pitch_y)
    return boxes.inside(area)


def fill_metal(number, clearance, width, pitch, avoid_macros):
    drawn = db.Region(top.begin_shapes_rec(layer(number, 0)))
    drawn += db.Region(top.begin_shapes_rec(layer(number, 2)))
    blocked = drawn.sized(um(clearance))
    blocked += db.Region(top.begin_shapes_rec(layer(number, 23)))
    blocked += pads.sized(um(2.0))
    if avoid_macros:
        blocked += macros.sized(um(2.0))
    area = inner - blocked
    shapes = tiles(area, width, width, pitch, pitch)
    top.shapes(layer(number, 22)).insert(shapes)
    print(f"layer {number}: {shapes.count()} fill shapes")


# METAL FILL
for number in (8, 10, 30, 50, 67):
    fill_metal(number, 1.0, 4.0, 5.2, True)
for number in (126, 134):
    fill_metal(number, 3.5, 8.0, 11.5, False)

# ACTIV AND POLY FILL
# Only outside every cell, in the channel between core and pads, the macro
# halos and between the bond pads. Activ and GatPoly tiles sit on
# interleaved grids so that they never overlap.
device_area = inner - cells.sized(um(2.0))
activ = tiles(device_area, 3.4, 3.4, 10.0, 10.0)
poly = tiles(device_area, 3.0, 3.0, 10.0, 10.0, (5.0, 5.0))
top.shapes(layer(1, 22)).insert(activ)
top.shapes(layer(5, 22)).insert(poly)
print(f"activ fill {activ.count()}, gatpoly fill {poly.count()}")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
print(f"wrote {target}")
