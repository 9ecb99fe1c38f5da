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


def legal(shapes, min_width, min_space):
    """Drops every piece that is narrower than min_width, or nearer than
    min_space to another, measured corner to corner too."""
    narrow = shapes.width_check(um(min_width)).polygons(1)
    close = shapes.space_check(um(min_space)).polygons(1)
    return shapes.not_interacting(narrow + close)


def pieces(area, pitch, gap, min_width, min_space):
    """The free area cut by a mesh of gap-wide lanes into pieces of at most
    pitch - gap on a side, less every part narrower than min_width."""
    frame = die
    lanes = db.Region()
    position = frame.left
    while position < frame.right:
        lanes.insert(db.Box(position, frame.bottom, position + um(gap), frame.top))
        position += um(pitch)
    position = frame.bottom
    while position < frame.top:
        lanes.insert(db.Box(frame.left, position, frame.right, position + um(gap)))
        position += um(pitch)
    cut = area - lanes
    half = um(min_width / 2.0)

    # The opening keeps staircase necks that are narrow across the diagonal,
    # and leaves pieces that meet corner to corner.
    return legal(cut.sized(-half).sized(half), min_width, min_space)


def metal_area(number, clearance, avoid_macros):
    drawn = db.Region(top.begin_shapes_rec(layer(number, 0)))
    drawn += db.Region(top.begin_shapes_rec(layer(number, 2)))
    blocked = drawn.sized(um(clearance))
    blocked += db.Region(top.begin_shapes_rec(layer(number, 23)))
    blocked += pads.sized(um(2.0))
    if avoid_macros:
        blocked += macros.sized(um(2.0))
    return inner - blocked


def insert_fill(number, shapes):
    top.shapes(layer(number, 22)).insert(shapes)
    print(f"layer {number}: {shapes.count()} fill shapes, {shapes.area() * dbu * dbu:.0f} um2")


# METAL FILL
# Metal1 and Metal2 leave no 4 um square free between the rails and follow
# pins of the filler rows, so their fill is the free area itself, cut into
# pieces of at most 4 um and down to 1 um wide. Metal3 and Metal4 get the
# same cut on a wider lane, to keep their global density under 60%.
for number, pitch, gap in ((8, 5.0, 1.0), (10, 5.0, 1.0), (30, 5.2, 1.2), (50, 5.2, 1.2)):
    insert_fill(number, pieces(metal_area(number, 0.6, True), pitch, gap, 1.0, 0.42))
insert_fill(67, tiles(metal_area(67, 1.0, True), 4.0, 4.0, 5.2, 5.2))
for number in (126, 134):
    insert_fill(number, tiles(metal_area(number, 3.5, False), 8.0, 8.0, 11.5, 11.5))

# ACTIV AND POLY FILL
# Only outside every cell, in the channel between core and pads, the macro
# halos and between the bond pads. Each GatPoly piece covers an Activ piece
# with 0.3 um to spare on every side, and the GatPoly pieces keep the 0.8 um
# that the kit asks between them.
device_area = inner - cells.sized(um(2.0))
activ = pieces(device_area, 5.6, 1.4, 1.4, 1.0)
poly = legal(activ.sized(um(0.3)), 0.7, 0.8)
activ = activ.inside(poly)
top.shapes(layer(1, 22)).insert(activ)
top.shapes(layer(5, 22)).insert(poly)
print(f"activ fill {activ.count()} ({activ.area() * dbu * dbu:.0f} um2), "
      f"gatpoly fill {poly.count()} ({poly.area() * dbu * dbu:.0f} um2)")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
print(f"wrote {target}")
