#!/usr/bin/env python3
"""Cell density of a placed design in each logic band and gap between the macro rows, and each unit's share.

The bands and gaps are found from the placed macros, so the same script serves both outlines. Density is the area of
the cells whose centre lies in an area over that area less the macros and their keep-outs. Fill, decap and tap cells
are left out.
"""

import argparse
import re
import sys
from collections import defaultdict

HALO_UM = 10.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="placed DEF")
parser.add_argument("lefs", nargs="+", help="LEF files of the cells and macros")
parser.add_argument("--max-density", type=float, default=0.60,
                    help="fails where an area holds more than this share of its free room; the default is the "
                         "placer's target density, which an area can exceed only if it was given too little room")
parser.add_argument("--by-unit", action="store_true", help="also prints each unit's cell area in each area")
arguments = parser.parse_args()

# Cell sizes
sizes = {}
for lef in arguments.lefs:
    for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.M | re.S):
        sizes[name] = (float(width), float(height))

text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)
core_left = min(int(x) for x, _, _, _ in rows) / units
core_bottom = min(int(y) for _, y, _, _ in rows) / units
core_right = max(int(x) + int(count) * int(step) for x, _, count, step in rows) / units
core_top = max(int(y) for _, y, _, _ in rows) / units + 3.78

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
macros = {}
cells = []
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    if master not in sizes:
        sys.exit(f"band_density.py: no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / units, int(y) / units
    if master.startswith("RM_IHPSG13"):
        index = re.match(r"(u_[a-z_]+)[./][^0-9]*([0-9]+)", name.replace("\\", ""))
        macros[(index.group(1), int(index.group(2)))] = (left, bottom, left + width, bottom + height)
    elif not re.match(r"sg13g2_(fill|decap)|TAP", master) and not name.startswith(("TAP_", "PHY_")):
        unit = name.replace("\\", "").split(".")[0] if name.startswith("u_") else "top level"
        cells.append((unit, left + width / 2, bottom + height / 2, width * height))

if len(macros) != 9:
    sys.exit(f"band_density.py: {len(macros)} macros found, where the floorplan has 9")

# Areas between the macro rows
north = [macros[("u_strip_buf", index)] for index in (0, 1, 2)]
middle = [macros[("u_ref_rows", 0)], macros[("u_strip_buf", 3)], macros[("u_strip_buf", 4)]]
south_west = macros[("u_ref_rows", 1)]
fetched = [macros[("u_ir_diff", 0)], macros[("u_ir_diff", 1)]]
north_bottom = min(box[1] for box in north)
middle_bottom = min(box[1] for box in middle)
middle_top = max(box[3] for box in middle)
south_top = south_west[3]
fetched_top = max(box[3] for box in fetched)
areas = [
    ("north band", (core_left, middle_top, core_right, north_bottom)),
    ("south band", (core_left, south_top, core_right, middle_bottom)),
]

# Gaps within each macro row, from the core's west edge to its east edge
row_spans = [("north row", north, north_bottom, core_top), ("middle row", middle, middle_bottom, middle_top),
             ("south row", [south_west] + fetched, core_bottom, south_top)]
# A gap between two macros lower than the row reaches only as high as the taller of them.
for row, boxes, bottom, top in row_spans:
    left, left_top = core_left, top
    for box in sorted(boxes) + [(core_right, bottom, core_right, top)]:
        if box[0] - left > 1.0:
            gap_top = min(top, max(left_top, box[3]))
            areas.append((f"{row}, x {left:.0f} to {box[0]:.0f}", (left, bottom, box[0], gap_top)))
        left, left_top = max(left, box[2]), box[3]
areas.append(("over fetched blocks", (fetched[0][0], fetched_top, core_right, south_top)))


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


kept_out = [(box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM) for box in macros.values()]
by_area = defaultdict(float)
by_unit = defaultdict(lambda: defaultdict(float))
unplaced = 0.0
for unit, x, y, area in cells:
    for name, box in areas:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            by_area[name] += area
            by_unit[name][unit] += area
            break
    else:
        unplaced += area

failed = []
print(f"{'area':26s} {'free mm2':>9s} {'cells mm2':>10s} {'density':>8s}  largest units (mm2)")
for name, box in areas:
    room = (box[2] - box[0]) * (box[3] - box[1]) if box[2] > box[0] and box[3] > box[1] else 0.0
    free = room - sum(overlap(box, halo) for halo in kept_out)
    if free <= 0.0:
        if by_area[name] > 0.0:
            failed.append(f"{name} holds {by_area[name]:.0f} um2 of cells and has no free room")
        continue
    density = by_area[name] / free
    largest = sorted(by_unit[name].items(), key=lambda item: -item[1])[:4]
    print(f"{name:26s} {free / 1e6:9.3f} {by_area[name] / 1e6:10.3f} {density:8.1%}  "
          + ", ".join(f"{unit} {area / 1e6:.3f}" for unit, area in largest))
    if density > arguments.max_density:
        failed.append(f"{name} at {density:.1%}, above {arguments.max_density:.0%}")
total = sum(area for _, _, _, area in cells)
if arguments.by_unit:
    names = [name for name, _ in areas if by_area[name] > 0.0]
    units_found = sorted({unit for unit, _, _, _ in cells}, key=lambda unit: -sum(by_unit[name][unit] for name in names))
    print()
    print(f"{'unit (um2)':22s} " + " ".join(f"{name:>14s}" for name in names))
    for unit in units_found:
        print(f"{unit:22s} " + " ".join(f"{by_unit[name][unit]:14.0f}" for name in names))
    print()
print(f"{'all cells':26s} {'':9s} {total / 1e6:10.3f}")
if unplaced > 0.0:
    print(f"cells over the macro rows and keep-outs: {unplaced / 1e6:.3f} mm2")
for line in failed:
    print(f"FAIL {line}")
sys.exit(1 if failed else 0)
