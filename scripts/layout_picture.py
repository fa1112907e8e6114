# Layout picture from a DEF
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd out=FILE.png
# with LEF files in the environment variable PICTURE_LEFS (space separated).
import os
import pya

def_file = def_path = globals().get("def")
out_file = globals().get("out")
if not def_file or not out_file:
    raise SystemExit("layout_picture: give -rd def=... -rd out=...")

# Read the DEF with the technology and cell LEFs
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["PICTURE_LEFS"].split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (0/0)"
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"layout_picture: read {def_file}, top cell {layout.top_cell().name}")

# Draw outlines and macro pins only, so that the floorplan reads at a glance
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    if info.name == "OUTLINE" or (info.layer == 0 and info.datatype == 0):
        properties.fill_color = 0x4a78b0
        properties.frame_color = 0x2b4a70
        properties.dither_pattern = 1
    else:
        properties.visible = False
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(out_file, 900, 620)
print(f"layout_picture: wrote {out_file}")
