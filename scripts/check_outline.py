#!/usr/bin/env python3
"""Outline and starting utilization of a floorplan DEF against the block's targets.

Starting utilization is the area of the standard cells and macros over the core, the core being the span of the rows.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="DEF written at the floorplan, before placement adds cells")
parser.add_argument("lefs", nargs="+", help="LEF files of the cells and macros")
parser.add_argument("--utilization", type=float, default=52.0, help="target starting utilization, percent")
parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="allowed difference, percentage points")
parser.add_argument("--aspect", type=float, default=1.4, help="target width over height of the core")
parser.add_argument("--aspect-tolerance", type=float, default=0.05, help="allowed difference of the aspect")
parser.add_argument("--die-area", type=float, help="largest die area allowed, um2")
arguments = parser.parse_args()

# Cell sizes and classes
sizes = {}
classes = {}
for lef in arguments.lefs:
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
        if size:
            sizes[name] = float(size.group(1)) * float(size.group(2))
            classes[name] = kind.group(1) if kind else ""

text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
die_area = (die[2] - die[0]) * (die[3] - die[1])

# Core: the span of the rows
rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
if not rows:
    sys.exit("no rows in the DEF")
site_height = {}
for lef in arguments.lefs:
    for name, width, height in re.findall(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.M | re.S):
        site_height[name] = float(height)
left = min(int(x) for _, x, _, _, _, _, _ in rows) / units
bottom = min(int(y) for _, _, y, _, _, _, _ in rows) / units
right = max(int(x) + int(count) * int(step) for _, x, _, count, _, step, _ in rows) / units
top = max(int(y) / units + site_height.get(site, 0.0) for site, _, y, _, _, _, _ in rows)
width = right - left
height = top - bottom
core_area = width * height

# Cells and macros of the netlist, physical cells left out
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
cell_area = 0.0
macro_area = 0.0
missing = set()
for master in re.findall(r"^\s*- \S+ (\S+)", components, re.M):
    if master not in sizes:
        missing.add(master)
        continue
    if classes[master].startswith("BLOCK"):
        macro_area += sizes[master]
    elif classes[master] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
        cell_area += sizes[master]
if missing:
    sys.exit(f"no LEF for {', '.join(sorted(missing))}")

utilization = 100.0 * (cell_area + macro_area) / core_area
aspect = width / height
print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {die_area:.0f} um2")
print(f"core {width:.2f} x {height:.2f} um, {core_area / 1e6:.3f} mm2, aspect {aspect:.3f}")
print(f"standard cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2")
print(f"starting utilization {utilization:.1f}%")

failed = []
if abs(utilization - arguments.utilization) > arguments.utilization_tolerance:
    failed.append(f"starting utilization {utilization:.1f}%, target {arguments.utilization:g}% "
                  f"+-{arguments.utilization_tolerance:g}")
if abs(aspect - arguments.aspect) > arguments.aspect_tolerance:
    failed.append(f"aspect {aspect:.3f}, target {arguments.aspect:g} +-{arguments.aspect_tolerance:g}")
if width <= height:
    failed.append("the core is not wider east-west than north-south")
if arguments.die_area is not None and die_area > arguments.die_area:
    failed.append(f"die area {die_area:.0f} um2, above {arguments.die_area:.0f}")
for line in failed:
    print(f"FAIL {line}")
if not failed:
    print("outline and starting utilization within their targets")
sys.exit(1 if failed else 0)
