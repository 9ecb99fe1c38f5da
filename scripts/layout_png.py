import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# ARGUMENTS
# layout_png.py DEF_OR_GDS OUT.png LEF [LEF ...]
source = Path(sys.argv[1])
out = Path(sys.argv[2])
lefs = sys.argv[3:]

platform = Path(__import__("os").environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"

# LOAD
options = db.LoadLayoutOptions()
if source.suffix == ".def":
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(str(source), options, True)
view.load_layer_props(str(platform / "sg13g2.lyp"))
view.max_hier()

# HIDE SMALL SHAPES
# At chip scale the standard-cell interiors only blur the picture, so the view
# shows cell outlines, macros, pads and the upper metals.
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(str(out), 800, 800)
print(f"wrote {out}")
