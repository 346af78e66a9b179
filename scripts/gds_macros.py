# ---------------------------------------------------------------
# gds_macros.py  SRAM layouts and top layers of the hand-off GDS
# ---------------------------------------------------------------
#
# Usage: python3 scripts/gds_macros.py ijssel_hlr.gds ijssel_hlr.v ijssel_hlr.lef

import re
import sys
from collections import Counter

import klayout.db as kdb

TOP = "ijssel_hlr"
SRAM = re.compile(r"\s*(RM_IHPSG13_\w+)\s")

# GDS layer numbers of the kit
ACTIV = (1, 0)
GATPOLY = (5, 0)
TOPMETAL1 = 126
TOPVIA2 = 133
TOPMETAL2 = 134
DRAWING_AND_FILL = (0, 22)

gds_path, netlist_path, lef_path = sys.argv[1:4]
problems = []
lines = []


def has_shapes(layout, cell, layer):
    index = layout.find_layer(*layer)
    return index is not None and not cell.begin_shapes_rec(index).at_end()


# ---------------------------------------------------------------
# Layout and SRAM instances
# ---------------------------------------------------------------

with open(netlist_path) as netlist:
    expected = Counter(match.group(1) for match in map(SRAM.match, netlist) if match)
if not expected:
    problems.append(f"{netlist_path} instantiates no SRAM")

layout = kdb.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [TOP]:
    sys.exit(f"FAIL top cells {tops}, expected {TOP}")
top = layout.top_cell()

placed = Counter()
for instance in top.each_inst():
    placed[layout.cell(instance.cell_index).name] += instance.size()

# A merged macro has its transistors, an abstract would have none.
for master, count in sorted(expected.items()):
    cell = layout.cell(master)
    if cell is None:
        problems.append(f"{master} is not in the GDS")
        continue
    box = cell.dbbox()
    devices = has_shapes(layout, cell, ACTIV) and has_shapes(layout, cell, GATPOLY)
    lines.append(f"{master:34s} {placed[master]} placed, {count} in the netlist, "
                 f"{box.width():.2f} x {box.height():.2f} um, "
                 f"{'Activ and GatPoly present' if devices else 'no Activ or GatPoly'}")
    if placed[master] != count:
        problems.append(f"{master}: {placed[master]} placed, {count} in the netlist")
    if not devices:
        problems.append(f"{master} has no device layers, so it is not the macro's own layout")

# ---------------------------------------------------------------
# Top layers
# ---------------------------------------------------------------

# TopMetal1 must lie within the supply pins of the abstract, which has no
# obstruction there.
pins = kdb.Region()
pin = layer = None
with open(lef_path) as lef:
    for line in lef:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin in ("VDD", "VSS") and layer == "TopMetal1":
            x1, y1, x2, y2 = map(float, words[1:5])
            pins.insert(kdb.DBox(x1, y1, x2, y2).to_itype(layout.dbu))

top_metal1 = kdb.Region()
top_metal2 = False
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == TOPMETAL1 and info.datatype in DRAWING_AND_FILL:
        top_metal1 += kdb.Region(top.begin_shapes_rec(index))
    elif info.layer in (TOPVIA2, TOPMETAL2):
        top_metal2 = top_metal2 or not top.begin_shapes_rec(index).at_end()

outside = top_metal1 - pins
lines.append(f"TopMetal1: {top_metal1.merged().count()} merged shapes, {outside.count()} outside the "
             f"{pins.count()} supply pin rectangles of the abstract")
lines.append(f"TopVia2 and TopMetal2: {'shapes present' if top_metal2 else 'empty'}")
if pins.is_empty():
    problems.append(f"{lef_path} has no TopMetal1 supply pins")
if not outside.is_empty():
    first = next(iter(outside.each())).bbox().to_dtype(layout.dbu)
    problems.append(f"TopMetal1 outside the supply pins, first at {first}")
if top_metal2:
    problems.append("the GDS has shapes on TopVia2 or TopMetal2")

print("\n".join(lines))
for problem in problems:
    print(f"FAIL {problem}")
sys.exit(1 if problems else 0)
