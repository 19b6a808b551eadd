# ==============================================================================
# routed_image.py : PNG of the routed top, drawn by KLayout
# ==============================================================================
#
# klayout -zz -rd routed=DEF -rd lefs="LEF ..." -rd image=PNG -r routed_image.py

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(routed, options, True)
view.max_hier()

# The top's routing layers M2 to M7 and the cell, SRAM and partition outlines
colours = {"M2": 0x4f81bd, "M3": 0x9bbb59, "M4": 0xf79646, "M5": 0xc0504d, "M6": 0x8064a2,
           "M7": 0x2c7f7f}
for layer in view.each_layer():
    name = layer.source_name.split(".")[0] if layer.source_name else ""
    layer.visible = name in colours or layer.source_name == "OUTLINE"
    if name in colours:
        layer.fill_color = colours[name]
        layer.frame_color = colours[name]
        layer.dither_pattern = 1
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, 1600, 1500)
