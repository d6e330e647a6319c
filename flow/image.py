# ----------------------------------------------------------------------
# image.py
# PNG of a placed DEF through KLayout
# ----------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

# Master sizes from the LEF files
sizes = {}
for lef in lef_files:
    with open(lef) as handle:
        text = handle.read()
    for name, width, height in re.findall(
            r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

# Supply straps and pins as KLayout reads them
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_routing = False
config.produce_via_geometry = False
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
by_name = {layout.get_info(index).name: index for index in layout.layer_indexes()}

image = db.Layout()
image.dbu = 0.001
image_top = image.create_cell("engine")
layers = {
    "die":   (image.layer(1, 0), 0x000000, 1),
    "cell":  (image.layer(2, 0), 0xb0b0b0, 0),
    "flop":  (image.layer(3, 0), 0x2050d0, 0),
    "sram":  (image.layer(4, 0), 0x60c080, 0),
    "M5":    (image.layer(5, 0), 0x80a0ff, 0),
    "M6":    (image.layer(6, 0), 0xffb060, 0),
    "pin":   (image.layer(7, 0), 0xd00000, 0),
}

for name, key in (("M5", "M5"), ("M6", "M6"), ("M5.PIN", "pin")):
    if name not in by_name:
        sys.exit(f"image.py: layer {name} not found in {def_file}")
    region = db.Region(top.begin_shapes_rec(by_name[name]))
    region.transform(db.ICplxTrans(layout.dbu / image.dbu))
    image_top.shapes(layers[key][0]).insert(region)

# Instances from the COMPONENTS section
with open(def_file) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
die_box = [int(value) / units for value in die.groups()]
image_top.shapes(layers["die"][0]).insert(db.DBox(*die_box))

components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                    re.M | re.S)
for name, master, x, y, orient in placed.findall(components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    if master.startswith("fakeram"):
        key = "sram"
    elif master.startswith("SDF") or master.startswith("DFF"):
        key = "flop"
    else:
        key = "cell"
    image_top.shapes(layers[key][0]).insert(db.DBox(x0, y0, x0 + width, y0 + height))

view = lay.LayoutView()
view.show_layout(image, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
style = {image.get_info(index).layer: (colour, dither) for index, colour, dither in layers.values()}
node = view.begin_layers()
while not node.at_end():
    props = node.current().dup()
    colour, dither = style[props.source_layer]
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    view.set_layer_properties(node, props)
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 700, 1100)
