# Placed-design picture from a DEF and the kit's LEFs
import os
import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_64x64.lef",
)]
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Instance boxes by kind
kinds = {
    "logic": (1000, 0xc8c8c8),
    "flop": (1001, 0x2a7f8f),
    "macro": (1002, 0x1f4e9c),
    "pin": (1003, 0xd02020),
}
shapes = {kind: top.shapes(layout.layer(number, 0)) for kind, (number, colour) in kinds.items()}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fake"):
        kind = "macro"
    elif name.startswith(("SDF", "DFF")):
        kind = "flop"
    elif name.startswith(("TAPCELL", "FILLER", "DECAP", "VIA")):
        continue
    else:
        kind = "logic"
    shapes[kind].insert(instance.bbox())

# Ports, from the top cell only, since the macros carry pins of their own
for index in layout.layer_indexes():
    if layout.get_info(index).name in ("M4.PIN", "M5.PIN", "M7.PIN"):
        shapes["pin"].insert(top.shapes(index))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

def add_layer(source, frame, fill, dither):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

for kind, (number, colour) in kinds.items():
    add_layer("%d/0@1" % number, colour, colour, 0)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name == "PLACEMENT_BLK":
        add_layer("%d/%d@1" % (info.layer, info.datatype), 0xc08000, 0xf0c040, 5)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
