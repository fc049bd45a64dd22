# LAYOUT PICTURE
# Run as: klayout -zz -r layout_image.py -rd layout_def=FILE -rd lefs=A,B,... -rd lyp=FILE -rd png=FILE
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1100, 1500)
