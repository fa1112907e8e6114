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

# Show the signal layers M2 to M4, each in a solid colour of its own, and
# leave out the cell interiors and the supply straps of M5 and M6, which
# would hide the wiring; where the wiring is dense, the regions show
colours = {
    "M2": 0x1f4e9a,
    "M3": 0xb22222,
    "M4": 0x2e8b57,
}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    match = re.search(r"\b(M\d)\s+drawing", node.name or "")
    node.visible = match is not None and match.group(1) in colours
    if node.visible:
        colour = colours[match.group(1)]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.transparent = False
    iterator.next()

view.zoom_fit()
view.save_image(out_file, 1400, 950)
print(f"gds_picture: wrote {out_file}")
