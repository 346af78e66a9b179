# ---------------------------------------------------------------
# picture.py  Layout picture of a placed or routed design
# ---------------------------------------------------------------

import os
import re

import pya

# ---------------------------------------------------------------
# Cell sizes from LEF
# ---------------------------------------------------------------

sizes = {}
for path in os.environ["HLR_LEFS"].split():
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

# ---------------------------------------------------------------
# Placed design from DEF
# ---------------------------------------------------------------

with open(os.environ["HLR_DEF"]) as def_file:
    text = def_file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ijssel_hlr")
layers = {name: layout.layer(number, 0, name) for number, name in
          enumerate(["die", "cell", "macro", "keep_out", "pin", "clock"], start=1)}


def add_box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(pya.DBox(x1, y1, x2, y2))


add_box("die", *die)

components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placement = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", re.S)
for entry in components.split(";"):
    found = placement.search(entry)
    if not found or found.group(2) not in sizes:
        continue
    name, master = found.group(1), found.group(2)
    x, y, orient = float(found.group(3)) / units, float(found.group(4)) / units, found.group(5)
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "macro" if master.startswith("RM_") else "clock" if name.startswith(("clkbuf_", "clock_")) else "cell"
    add_box(kind, x, y, x + width, y + height)

blockages = text[text.index("\nBLOCKAGES"):text.index("\nEND BLOCKAGES")] if "\nBLOCKAGES" in text else ""
for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages):
    add_box("keep_out", *[float(v) / units for v in box])

pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
for entry in pins.split(";"):
    found = re.search(r"LAYER Metal\d \( (\S+) (\S+) \) \( (\S+) (\S+) \).*?PLACED \( (\S+) (\S+) \)", entry, re.S)
    if found:
        x, y = float(found.group(5)) / units, float(found.group(6)) / units
        add_box("pin", x - 3, y - 3, x + 3, y + 3)

# ---------------------------------------------------------------
# Picture
# ---------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
colors = {"die": 0x000000, "cell": 0x9ab0d0, "macro": 0x404040, "keep_out": 0xf0c040, "pin": 0xd00000,
          "clock": 0x20a020}
for name, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name in ("die", "keep_out") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["HLR_PICTURE"], 900, 720)
