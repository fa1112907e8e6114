# Layout picture from placement boxes
import pya

# Take the box file and the picture from the command line
boxes_file = globals().get("boxes")
out_file = globals().get("out")
if not boxes_file or not out_file:
    raise RuntimeError("layout_picture: give -rd boxes=... -rd out=...")

# Colour each unit of the floorplan
colours = {
    "macro": 0x707070,
    "u_group_a0": 0x1f77b4, "u_group_a1": 0x6baed6,
    "u_group_b0": 0x2ca02c, "u_group_b1": 0x98df8a,
    "u_rules": 0xd62728,
    "u_events": 0xff7f0e, "u_registers": 0xffbb78, "u_apb": 0xffbb78,
    "bank": 0x9467bd,
    "other": 0xbcbd22,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("anatase_ltc")
layers = {}
for index, unit in enumerate(colours):
    layers[unit] = layout.layer(index + 1, 0)
core_layer = layout.layer(100, 0)

# Read the boxes
count = 0
with open(boxes_file) as handle:
    for line in handle:
        unit, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if unit == "core":
            top.shapes(core_layer).insert(box)
            continue
        if unit.startswith("u_bank"):
            unit = "bank"
        if unit not in layers:
            unit = "other"
        top.shapes(layers[unit]).insert(box)
        count += 1
print(f"layout_picture: {count} instances from {boxes_file}")

# Draw filled boxes, one colour per unit
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "anatase_ltc"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for unit, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colours).index(unit) + 1}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "100/0"
node.frame_color = 0x000000
node.dither_pattern = 1
node.width = 2
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, 900, 620)
print(f"layout_picture: wrote {out_file}")
