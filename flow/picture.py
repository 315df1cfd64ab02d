import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
build = os.environ["BUILD"]

# technology, cells, SRAMs and the partition abstract
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(build, "ihp", "sram", name) for name in sorted(os.listdir(os.path.join(build, "ihp", "sram"))) if name.endswith(".lef")]
abstract = os.path.join(build, "ce_antenna", "views", "ce_antenna.lef")
if os.path.exists(abstract):
    lefs.append(abstract)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_obstructions = False
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
layout = db.Layout(True)
layout.read(definition, options)

# cell and pin names would hide the floorplan
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        texts = [shape for shape in shapes.each(db.Shapes.STexts)]
        for shape in texts:
            shapes.erase(shape)
view.show_layout(layout, True)
view.max_hier()

# outlines in grey, pins and supply layers in colour
colours = {"OUTLINE": 0x303030, "Metal1": 0x909090, "Metal4": 0xd02020, "Metal5": 0x2060d0, "TopMetal1": 0xd0a000, "TopMetal2": 0x20a040}
for layer in view.each_layer():
    name = layout.get_info(layer.layer_index()).name
    layer.visible = any(name.startswith(key) for key in colours)
    for key, colour in colours.items():
        if name.startswith(key):
            layer.fill_color = colour
            layer.frame_color = colour
            layer.dither_pattern = 0 if key in ("Metal5", "TopMetal1") else 1
view.zoom_fit()
view.save_image(picture, width, width * 5 // 8)
print("wrote", picture)
