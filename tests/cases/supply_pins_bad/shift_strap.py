#!/usr/bin/env python3
# ---------------------------------------------------------------
# shift_strap.py  LEF abstract with one VDD strap moved
# ---------------------------------------------------------------
#
# Usage: tests/cases/supply_pins_bad/shift_strap.py LEF OUT_LEF
# Deliberate bad input: the second TopMetal1 rectangle of pin VDD moves
# 0.5 um east, well within its 2.2 um width, which still leaves the chip's
# via stack off the strap edge.

import sys

SHIFT = 0.5

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
net = layer = None
seen = 0
for number, line in enumerate(lines):
    words = line.replace(";", " ").split()
    if words[:1] == ["PIN"]:
        net = words[1]
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and net == "VDD" and layer == "TopMetal1":
        seen += 1
        if seen == 2:
            x1, y1, x2, y2 = (float(w) for w in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{indent}RECT  {x1 + SHIFT:g} {y1:g} {x2 + SHIFT:g} {y2:g} ;"
            print(f"VDD TopMetal1 strap {x1:g} {y1:g} {x2:g} {y2:g} moved to {x1 + SHIFT:g} {y1:g} {x2 + SHIFT:g} {y2:g}")
            break
else:
    sys.exit(f"shift_strap.py: no second VDD TopMetal1 rectangle in {source}")

open(target, "w").write("\n".join(lines))
