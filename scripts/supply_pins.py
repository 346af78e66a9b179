#!/usr/bin/env python3
# ---------------------------------------------------------------
# supply_pins.py  Supply pin shapes of two LEF abstracts compared
# ---------------------------------------------------------------
#
# Usage: scripts/supply_pins.py LEF RELEASE_LEF
# Sign-off's frozen pins compare signal ports only, so the chip's vias to
# the TopMetal1 straps are held here.

import argparse
import collections
import re
import sys

NETS = ("VDD", "VSS")


def supply_shapes(path):
    # (net, layer) -> counted shapes, coordinates in nanometres
    shapes = collections.defaultdict(collections.Counter)
    net = layer = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) > 1:
                net = words[1] if words[1] in NETS else None
                layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == net:
                net = None
            elif net is None:
                continue
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                values = [w for w in words[1:] if re.fullmatch(r"-?[0-9.]+", w)]
                points = tuple(round(float(v) * 1000) for v in values)
                shapes[(net, layer)][(words[0], points)] += 1
    return shapes


def shape_text(kind, points):
    return kind.lower() + " " + " ".join(f"{p / 1000:g}" for p in points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract under test")
    parser.add_argument("release", help="abstract of release 1.0")
    args = parser.parse_args()

    test = supply_shapes(args.lef)
    release = supply_shapes(args.release)
    failures = []

    # Counts by net and layer
    print(f"{'net':5s} {'layer':12s} {'test':>6s} {'release':>8s}")
    for key in sorted(set(test) | set(release)):
        print(f"{key[0]:5s} {str(key[1]):12s} {sum(test[key].values()):6d} {sum(release[key].values()):8d}")
    for net in NETS:
        for name, shapes in ((args.lef, test), (args.release, release)):
            if not any(key[0] == net and shapes[key] for key in shapes):
                failures.append(f"{net} has no pin shapes in {name}")

    # Shapes on one side only
    for key in sorted(set(test) | set(release)):
        for (kind, points), count in sorted((test[key] - release[key]).items()):
            failures.append(f"{key[0]} {key[1]} {shape_text(kind, points)} only in {args.lef} ({count})")
        for (kind, points), count in sorted((release[key] - test[key]).items()):
            failures.append(f"{key[0]} {key[1]} {shape_text(kind, points)} only in {args.release} ({count})")

    for failure in failures:
        print(f"FAIL {failure}")
    print("supply pins " + ("differ" if failures else "match"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
