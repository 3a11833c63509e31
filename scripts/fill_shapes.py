#!/usr/bin/env python3
"""List the metal fill of a filled GDS as rectangles, one line each: LAYER XMIN YMIN XMAX YMAX in um."""

import argparse
import sys

import klayout.db as kdb

FILLER = 22
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("output")
arguments = parser.parse_args()

layout = kdb.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
scale = layout.dbu
counts = {}
with open(arguments.output, "w") as out:
    for name, number in LAYERS.items():
        index = layout.find_layer(number, FILLER)
        counts[name] = 0
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not shape.is_box():
                sys.exit(f"{arguments.gds}: a fill shape on {name} is not a rectangle")
            box = shape.box
            out.write(f"{name} {box.left * scale:.3f} {box.bottom * scale:.3f} {box.right * scale:.3f} {box.top * scale:.3f}\n")
            counts[name] += 1
if not sum(counts.values()):
    sys.exit(f"{arguments.gds}: no fill found")
print(" ".join(f"{name} {count}" for name, count in counts.items()))
