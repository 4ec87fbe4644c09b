"""Picture of a merged GDS for the README: the routing layers M3 to M7 of every cell."""
import sys

import klayout.db as db
import klayout.lay as lay

gds, lyp, png = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 800

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Keep the metals and the macros' outline; the base layers turn the picture grey at this size
colors = {"M3": 0x9fb7d9, "M4": 0x3060c0, "M5": 0xd08020, "M6": 0x30a050, "M7": 0xc03040}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    words = props.name.split() if props.name else []
    props.visible = len(words) > 4 and words[3] in colors and words[4] == "drawing"
    if props.visible:
        props.fill_color = colors[words[3]]
        props.frame_color = colors[words[3]]
        props.dither_pattern = 1
    iterator.next()

view.zoom_fit()
view.save_image(png, width, width // 2)
