import os

import pya

# Run as: klayout -z -rd def=FILE -rd image=FILE -rd lefs="FILE ..." -rd gds="FILE ..." -r layout_image.py
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")

# Cell layouts come from the kit's GDS, so that pads, cells and macros show their own shapes.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layout_files = gds.split()
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(globals()["def"], options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 900)
