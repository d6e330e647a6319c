# ----------------------------------------------------------------------
# image.py
# PNG of the placed top, rendered in KLayout
# ----------------------------------------------------------------------

# Run as: klayout -z -nc -rx -r image.py -rd def_file=FILE -rd lefs=A,B -rd png=FILE

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cell and block outlines only, so that the supply straps leave the cells visible
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source
    properties.visible = "OUTLINE" in name.upper()
    properties.fill_color = 0x3060c0
    properties.frame_color = 0x3060c0
    layer.next()
view.zoom_fit()
view.save_image(png, 1200, 900)
