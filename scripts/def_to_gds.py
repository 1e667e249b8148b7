# GDS of the final DEF, with the kit's cell layouts and the macros from their LEF
import os
import sys
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# The technology file gives the layer map. Its LEF paths count from the DEF's folder, so we give
# them as absolute paths, or the signal vias are lost with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_64x64.lef",
)]
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
# Every standard cell is emptied and filled again from the kit's GDS. The SRAM macros have no GDS,
# so they keep the pins and obstructions of their LEF. Vias stay as the DEF made them.
cell_gds = [os.path.join(gds_dir, name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_R_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
)]
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name.startswith("fake"):
        continue
    cell.clear()
for path in cell_gds:
    layout.read(path)

# Top tree only, which drops the library cells that the design does not use
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

final.write(gds_file)
print("wrote %s: %d cells" % (gds_file, final.cells()))
