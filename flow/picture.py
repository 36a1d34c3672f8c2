import os
import sys

import klayout.db as db
import klayout.lay as lay

# LAYOUT
definition, picture = sys.argv[1:3]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"], os.environ["SRAM_LEF"]]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_obstructions = True

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()

# Outlines and blockages show the floorplan, cells are filled, and of the
# metals only the supply straps and the reserved Metal4 tracks are drawn.
colours = {"OUTLINE": 0x404040, "PLACEMENT_BLOCKAGE": 0xd08080, "BLOCKAGE": 0xd08080}
for properties in view.each_layer():
    name = properties.source_name or properties.name or ""
    layer = name.split(".")[0].split("/")[0]
    properties.visible = True
    properties.width = 1
    properties.dither_pattern = 1
    properties.fill_color = 0x8080c0
    properties.frame_color = 0x8080c0
    if "OUTLINE" in name:
        properties.fill_color = properties.frame_color = colours["OUTLINE"]
        properties.dither_pattern = 1
    elif "BLK" in name or "BLOCKAGE" in name:
        properties.fill_color = properties.frame_color = colours["BLOCKAGE"]
        properties.dither_pattern = 5
    elif layer == "TopMetal1":
        properties.fill_color = properties.frame_color = 0xe0a000
    elif layer == "Metal5":
        properties.fill_color = properties.frame_color = 0x40a040
    elif layer == "Metal4":
        properties.fill_color = properties.frame_color = 0xc04040
    else:
        properties.visible = layer not in ("Metal1", "Metal2", "Metal3", "GatPoly", "Activ", "Cont", "NWell", "Via1", "Via2", "Via3", "Via4", "TopVia1")
view.save_image(picture, 3000, 900)
