# Routed layout picture with the clock trunk
import re

import pya

# Take the box file and the picture from the command line
boxes_file = globals().get("boxes")
out_file = globals().get("out")
if not boxes_file or not out_file:
    raise RuntimeError("routed_picture: give -rd boxes=... -rd out=...")

# Name the units, their light fill and their strong mark colour
units = {
    "u_group_a0": ("lane group A0", 0x8fb6e6, 0x1f5fb4),
    "u_group_a1": ("lane group A1", 0xc2a5e6, 0x6a3d9a),
    "u_group_b0": ("lane group B0", 0xa6dc8c, 0x2c8a2c),
    "u_group_b1": ("lane group B1", 0xf0e27a, 0xb8860b),
    "u_rules": ("rule region", 0xf7b6b6, 0xc81e1e),
    "u_events": ("event region", 0xfdc88a, 0xd95f0e),
    "u_registers": ("registers and APB", 0x9fe3e8, 0x168a96),
    "u_bank": ("bank logic", 0xd2b48c, 0x8b5a2b),
    "other": ("other cells", 0xdddddd, 0x808080),
}
short_names = {
    "u_group_a0": "A0", "u_group_a1": "A1", "u_group_b0": "B0", "u_group_b1": "B1",
    "u_rules": "rules", "u_events": "events", "u_registers": "registers",
}


# Map a top-level instance name to its colour group
def unit_of(name):
    if name.startswith("u_bank"):
        return "u_bank"
    if name == "u_apb":
        return "u_registers"
    return name if name in units else "other"


# Create the layout, one layer per unit for cells and one for gate marks
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("anatase_ltc")
cell_layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(units)}
gate_layers = {unit: layout.layer(index + 1, 1) for index, unit in enumerate(units)}
macro_layer = layout.layer(50, 0)
core_layer = layout.layer(51, 0)
tree_layer = layout.layer(60, 0)
trunk_layer = layout.layer(61, 0)
bracket_layer = layout.layer(62, 0)
halo_layer = layout.layer(70, 0)
label_layer = layout.layer(71, 0)
trunk_width = 2000
tree_width = 500

# Read the boxes, counting the cells of each unit on a grid of bins
bin_size = 8000
core = None
pin = None
macros = []
bins = {}
counts = {"cell": 0, "wire": 0, "line": 0, "gate": 0}
with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 6 or not all(re.fullmatch(r"-?[0-9]+", field) for field in fields[2:]):
            raise RuntimeError(f"routed_picture: unparsed line in {boxes_file}: {line.strip()}")
        kind, name = fields[:2]
        x0, y0, x1, y1 = (int(field) for field in fields[2:])
        if kind == "core":
            core = pya.Box(x0, y0, x1, y1)
        elif kind == "pin":
            pin = pya.Box(x0, y0, x1, y1)
        elif kind == "macro":
            macros.append((name.replace("\\", ""), pya.Box(x0, y0, x1, y1)))
        elif kind == "cell":
            unit = unit_of(name)
            top.shapes(cell_layers[unit]).insert(pya.Box(x0, y0, x1, y1))
            key = ((x0 + x1) // 2 // bin_size, (y0 + y1) // 2 // bin_size)
            counts_in_bin = bins.setdefault(key, {})
            counts_in_bin[unit] = counts_in_bin.get(unit, 0) + 1
        elif kind in ("wire", "line"):
            width = trunk_width if name == "trunk" else tree_width
            layer = trunk_layer if name == "trunk" else tree_layer
            path = pya.Path([pya.Point(x0, y0), pya.Point(x1, y1)], width, width // 2, width // 2)
            top.shapes(layer).insert(path)
        elif kind == "gate":
            unit = unit_of(name)
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            top.shapes(gate_layers[unit]).insert(pya.Box(x - 900, y - 900, x + 900, y + 900))
        else:
            raise RuntimeError(f"routed_picture: unknown line in {boxes_file}: {line.strip()}")
        if kind in counts:
            counts[kind] += 1
if core is None or pin is None or not macros or counts["cell"] == 0 or counts["gate"] == 0 or counts["wire"] + counts["line"] == 0:
    raise RuntimeError(f"routed_picture: {boxes_file} lacks the core, pin, macros, cells, gates or trunk")
print(f"routed_picture: {counts['cell']} cells, {len(macros)} macros, {counts['gate']} gates, "
      f"{counts['wire']} trunk segments, {counts['line']} straight trunk lines")

# Scale the picture so that the core and the legend to its east fill the width
width = 1200
margin = 8
legend_pixels = 312
pixel = (core.right - core.left) / (width - 2 * margin - legend_pixels)
legend_x = core.right + int(24 * pixel)
char_width = 11
char_height = 16


# Write a string centred at (x, y) in the view's own font, on a white box
# where it must stay readable over the wires
def place_text(string, x, y, halo=True, align=pya.HAlign.HAlignCenter):
    label = pya.Text(string, pya.Trans(int(x), int(y)))
    label.halign = align
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(label_layer).insert(label)
    if halo:
        half_width = (len(string) * char_width + 8) * pixel / 2
        half_height = (char_height + 4) * pixel / 2
        top.shapes(halo_layer).insert(pya.Box(int(x - half_width), int(y - half_height),
                                              int(x + half_width), int(y + half_height)))


# Draw the core outline, the core_clk pin and the SRAM row, with a short
# name on each macro
top.shapes(core_layer).insert(core)
pin_mark = pya.Box(pin.center().x, pin.center().y, pin.center().x, pin.center().y)
top.shapes(trunk_layer).insert(pin_mark.enlarged(int(6 * pixel), int(6 * pixel)))
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    bank = re.match(r"u_bank_([ab])([0-3])/", name)
    queue = re.search(r"g_queue\[([0-3])\]", name)
    label = f"H{bank.group(1).upper()}{bank.group(2)}" if bank else f"Q{queue.group(1)}" if queue else ""
    place_text(label, box.center().x, box.center().y, halo=False)

# Bracket the SRAM row below the core
row_left = min(box.left for name, box in macros)
row_right = max(box.right for name, box in macros)
bracket_y = core.bottom - int(18 * pixel)
tick = int(5 * pixel)
bracket = pya.Path([pya.Point(row_left, bracket_y + tick), pya.Point(row_left, bracket_y),
                    pya.Point(row_right, bracket_y), pya.Point(row_right, bracket_y + tick)], int(2 * pixel))
top.shapes(bracket_layer).insert(bracket)
place_text("SRAM row: history SRAMs HA0 to HB3, queue macros Q0 to Q3",
           (row_left + row_right) / 2, bracket_y - 12 * pixel, halo=False)

# Label each region where it has the most cells among the windows of three
# by three bins in which it leads, since the mean centre of a region that
# wraps around another falls on the wrong colour
def lead(column, row, unit):
    window = {}
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for name, count in bins.get((column + dx, row + dy), {}).items():
                window[name] = window.get(name, 0) + count
    own = window.get(unit, 0)
    return (own > 0 and own == max(window.values()), own)


for unit, short in short_names.items():
    column, row = max(bins, key=lambda key: lead(key[0], key[1], unit))
    place_text(short, (column + 0.5) * bin_size, (row + 0.5) * bin_size)

# Draw the legend, one row per colour and mark
legend_y = core.top - int(10 * pixel)
step = int(24 * pixel)
swatch = int(14 * pixel)


def legend_entry(layer, string, row, line_width=0):
    y = legend_y - row * step
    if line_width:
        top.shapes(layer).insert(pya.Path([pya.Point(legend_x, y), pya.Point(legend_x + 2 * swatch, y)], line_width))
    else:
        top.shapes(layer).insert(pya.Box(legend_x, y - swatch // 2, legend_x + 2 * swatch, y + swatch // 2))
    place_text(string, legend_x + 2 * swatch + 8 * pixel, y, halo=False, align=pya.HAlign.HAlignLeft)


rows = list(units.items())
for row, (unit, (title, fill, mark)) in enumerate(rows):
    legend_entry(cell_layers[unit], title, row)
legend_entry(macro_layer, "SRAM macro", len(rows))
gate_row = len(rows) + 1
gate_y = legend_y - gate_row * step
for index, unit in enumerate(("u_group_a0", "u_group_a1", "u_group_b0", "u_group_b1", "u_rules", "u_bank")):
    x = legend_x + index * int(5 * pixel)
    top.shapes(gate_layers[unit]).insert(pya.Box(x, gate_y - 900, x + 1800, gate_y + 900))
place_text("regional gates", legend_x + 2 * swatch + 8 * pixel, gate_y, halo=False, align=pya.HAlign.HAlignLeft)
legend_entry(trunk_layer, "core_clk pin and trunk", gate_row + 1, trunk_width)
legend_entry(tree_layer, "core_clk tree", gate_row + 2, tree_width)
if counts["line"]:
    place_text("unrouted: straight lines", legend_x, legend_y - (gate_row + 3) * step, halo=False,
               align=pya.HAlign.HAlignLeft)

# Set up the view, cells light, then macros, gates and clock wires over them
view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "anatase_ltc"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "2")
view.set_config("text-lazy-rendering", "false")
view.clear_layers()


def show(layer, fill, frame, width=0, solid=True):
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0 if solid else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


for unit, (title, fill, mark) in units.items():
    show(cell_layers[unit], fill, fill)
show(macro_layer, 0xb4b4b4, 0x404040, 2)
show(core_layer, 0xffffff, 0x000000, 1, solid=False)
show(tree_layer, 0x505050, 0x505050)
for unit, (title, fill, mark) in units.items():
    show(gate_layers[unit], mark, 0x000000, 1)
show(trunk_layer, 0x000000, 0x000000)
show(bracket_layer, 0x404040, 0x404040)
show(halo_layer, 0xffffff, 0xffffff)
show(label_layer, 0x000000, 0x000000)

# Save the picture
view.max_hier()
area = pya.DBox(core.left - margin * pixel, bracket_y - 24 * pixel,
                core.right + (legend_pixels + margin) * pixel, core.top + margin * pixel) * layout.dbu
height = int(round(width * area.height() / area.width()))
view.save_image_with_options(out_file, width, height, 0, 1, 0, area, False)
print(f"routed_picture: wrote {out_file} ({width} x {height})")
