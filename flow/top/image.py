# ----------------------------------------------------------------------
# image.py
# PNG of the placed top, rendered in KLayout
# ----------------------------------------------------------------------

# Run as: klayout -z -nc -rx -r image.py -rd def_file=FILE -rd lefs=A,B -rd png=FILE
#         [-rd engine_def=FILE]

import re

import pya

# ----------------------------------------------------------------------
# Master sizes
# ----------------------------------------------------------------------

sizes = {}
for lef in lefs.split(","):
    with open(lef) as handle:
        text = handle.read()
    for name, width, height in re.findall(
            r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

# ----------------------------------------------------------------------
# SRAMs inside the engine, in its own frame
# ----------------------------------------------------------------------

placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                    re.M | re.S)

engine_srams = []
if "engine_def" in globals():
    with open(engine_def) as handle:
        engine_text = handle.read()
    engine_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", engine_text).group(1))
    engine_components = engine_text[engine_text.index("COMPONENTS"):engine_text.index("END COMPONENTS")]
    for name, master, x, y, orient in placed.findall(engine_components):
        if master in sizes and master.startswith("fakeram"):
            width, height = sizes[master]
            engine_srams.append((int(x) / engine_units, int(y) / engine_units, width, height))

# ----------------------------------------------------------------------
# Drawing layers
# ----------------------------------------------------------------------

image = pya.Layout()
image.dbu = 0.001
image_top = image.create_cell("lsd_top")

# name: (layer, colour, dither pattern)
layers = {
    "die":      (image.layer(1, 0), 0x000000, 1),
    "engine":   (image.layer(2, 0), 0xd8dce8, 0),
    "sram":     (image.layer(3, 0), 0x60c080, 0),
    "ingress":  (image.layer(4, 0), 0xd03030, 0),
    "request":  (image.layer(5, 0), 0xe08020, 0),
    "return":   (image.layer(6, 0), 0x2050d0, 0),
    "response": (image.layer(7, 0), 0x9030b0, 0),
    "other":    (image.layer(8, 0), 0x808080, 0),
}

# Top cells by the unit their name starts with
units_by_prefix = [
    ("u_ingress", "ingress"),
    ("u_scheduler", "ingress"),
    ("stage_n", "ingress"),
    ("latency", "ingress"),
    ("req_", "request"),
    ("engine_", "request"),
    ("rd_addr", "request"),
    ("read_", "request"),
    ("u_xbar_hop", "request"),
    ("north", "return"),
    ("south", "return"),
    ("llr", "response"),
]

# ----------------------------------------------------------------------
# Components from the DEF
# ----------------------------------------------------------------------

with open(def_file) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
die_box = [int(value) / units for value in die.groups()]
image_top.shapes(layers["die"][0]).insert(pya.DBox(*die_box))

components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
for name, master, x, y, orient in placed.findall(components):
    if master not in sizes:
        continue
    if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    box = pya.DBox(x0, y0, x0 + width, y0 + height)
    if master == "lsd_engine":
        image_top.shapes(layers["engine"][0]).insert(box)
        for sram_x, sram_y, sram_width, sram_height in engine_srams:
            if orient in ("FS", "MX"):
                sram_y = height - sram_y - sram_height
            image_top.shapes(layers["sram"][0]).insert(
                pya.DBox(x0 + sram_x, y0 + sram_y, x0 + sram_x + sram_width, y0 + sram_y + sram_height))
        continue
    key = "other"
    clean = name.replace("\\", "")
    for prefix, unit in units_by_prefix:
        if clean.startswith(prefix):
            key = unit
            break
    image_top.shapes(layers[key][0]).insert(box)

# ----------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------

view = pya.LayoutView()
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
view.save_image(png, 1000, 760)
