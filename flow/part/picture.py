import os
import sys

import klayout.lay as lay

gds = sys.argv[1]
picture = sys.argv[2]

# LAYOUT
# Metals M2 to M6 and the cell outlines; the wells, diffusion and vias would hide the routes at
# this scale.
view = lay.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
shown = {(layer, 0) for layer in (20, 30, 40, 50, 60, 100)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    node.next()
view.zoom_fit()

# PICTURE
view.save_image(picture, 900, 460)
print(f"{picture}: {os.path.getsize(picture)} bytes")
