# Layout picture from the final GDS
#
# Run as: klayout -zz -r scripts/gds_picture.py -rd gds=FILE.gds -rd lyp=FILE.lyp -rd out=FILE.png
import re

import pya

gds_file = globals().get("gds")
lyp_file = globals().get("lyp")
out_file = globals().get("out")
if not gds_file or not lyp_file or not out_file:
    raise SystemExit("gds_picture: give -rd gds=... -rd lyp=... -rd out=...")

# Load the layout with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(lyp_file)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the routing layers and the macros, not the cell interiors
routing = {"M2", "M3", "M4", "M5", "M6", "M7"}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    match = re.search(r"\b(M\d)\s+drawing", node.name or "")
    node.visible = match is not None and match.group(1) in routing
    if node.visible:
        node.dither_pattern = 0
    iterator.next()

view.zoom_fit()
view.save_image(out_file, 1400, 950)
print(f"gds_picture: wrote {out_file}")
