"""Picture of the assembled block's GDS, 800 pixels wide, with the kit's layer colours."""

import os
import re
import sys

import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from checkout_path import checkout_path

gds_path, image_path = sys.argv[1], sys.argv[2]
gds_name = checkout_path(gds_path)
if gds_name is None:
    sys.exit(f"gds_image: {gds_path} must lie in the checkout")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# metal of M2 to M7 only, without the supply mesh above, without labels, so the partitions and the spine read apart
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = re.search(r"\bM[2-7] drawing$", node.name) is not None
    node.dither_pattern = 0
    iterator.next()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.save_image(image_path, 800, 400)
print(f"{image_path}: 800 x 400 pixels of {gds_name}")
