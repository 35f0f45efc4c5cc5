import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = pya.LayoutView()
view.load_layout(os.environ["GDS_FILE"])
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier_levels = 1
view.zoom_fit()

# routing layers only: the supply mesh above M7 would hide the signal wires
for layer in view.each_layer():
    if layer.source_layer in (80, 85, 90, 95):
        layer.visible = False
width = int(os.environ.get("IMAGE_WIDTH", "1000"))
view.save_image(os.environ["IMAGE_FILE"], width, width * 2 // 3)
