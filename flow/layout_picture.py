import os

import pya

source = os.environ["GDS_IN"]
target = os.environ["PNG_OUT"]
layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

view = pya.LayoutView()
view.load_layout(source, False)
view.load_layer_props(layer_properties)
view.max_hier()

# Fill and cell internals drown the routing at this scale, so only the
# routing layers, the pads and the SRAM outlines are drawn.
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0), (189, 0), (39, 0)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(target, 1600, 1600)
print(f"wrote {target}")
