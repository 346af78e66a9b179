# ---------------------------------------------------------------
# excerpt.py  Layout picture around the ECO's cells and wires
# ---------------------------------------------------------------

import os
import re

import pya

sizes = {}
for path in os.environ["HLR_LEFS"].split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

x1, y1, x2, y2 = (float(value) for value in os.environ["HLR_BOX"].split())
text = open(os.environ["HLR_DEF"]).read()
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("excerpt")
layers = {name: layout.layer(number, 0, name) for number, name in
          enumerate(["cell", "eco", "Metal2", "Metal3", "Metal4", "Metal5"], start=1)}

# Cells, the new ones apart
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placement = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", re.S)
for entry in components.split(";"):
    found = placement.search(entry)
    if not found or found.group(2) not in sizes or found.group(2).startswith("sg13g2_fill"):
        continue
    x, y = float(found.group(3)) / 1000, float(found.group(4)) / 1000
    width, height = sizes[found.group(2)]
    if x2 < x or x + width < x1 or y2 < y or y + height < y1:
        continue
    layer = "eco" if found.group(1).startswith("eco1_") else "cell"
    top.shapes(layers[layer]).insert(pya.DBox(x, y, x + width, y + height))

# Wires of the nets routed again
for line in open(os.environ["HLR_WIRES"]):
    for layer, points in re.findall(r"\{(Metal\d) \d \{((?:\{point [^}]*\} ?)+)", line):
        corners = [tuple(float(v) / 1000 for v in match.split()[:2])
                   for match in re.findall(r"\{point ([^}]*)\}", points)]
        for (ax, ay), (bx, by) in zip(corners, corners[1:]):
            if layer in layers:
                top.shapes(layers[layer]).insert(pya.DBox(min(ax, bx) - 0.1, min(ay, by) - 0.1,
                                                          max(ax, bx) + 0.1, max(ay, by) + 0.1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
colors = {"cell": 0xc8c8c8, "eco": 0xd02020, "Metal2": 0x2060d0, "Metal3": 0x20a040,
          "Metal4": 0xd08020, "Metal5": 0x8040c0}
for name, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "cell" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(os.environ["HLR_PICTURE"], 900, 660)
