#!/usr/bin/env python3
"""Supply feed points where the chip's TopMetal2 straps cross the block's TopMetal1 supply straps."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="DEF of the block, with its supply straps")
parser.add_argument("--pitch", type=float, default=100.0, help="pitch of each net's TopMetal2 straps, in um")
parser.add_argument("--offset", type=float, default=25.0, help="height of the first VDD strap above the die, in um")
parser.add_argument("--config", help="sign-off configuration whose [power] table is replaced")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)

# Vertical TopMetal1 stripes of each supply net, as x and the span in y
straps = {}
for net, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", special, re.M | re.S):
    for x1, y1, x2, y2 in re.findall(
            r"TopMetal1 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
        if x1 == x2:
            straps.setdefault(net, []).append((int(x1) / units, int(y1) / units, int(y2) / units))

if set(straps) != {"VDD", "VSS"}:
    sys.exit(f"expected TopMetal1 straps of VDD and VSS, found {sorted(straps)}")

# The chip runs VDD and VSS straps in turn, half a pitch apart
first = {"VDD": arguments.offset, "VSS": arguments.offset + arguments.pitch / 2}
points = {}
for net in ("VDD", "VSS"):
    for x, bottom, top in sorted(straps[net]):
        y = first[net]
        while y <= max(bottom, top):
            if y >= min(bottom, top):
                points.setdefault(net, []).append((x, y))
            y += arguments.pitch

lines = [
    "[power]",
    f"# Feed points where the chip's TopMetal2 straps, {arguments.pitch:g} um apart for each net, cross the",
    "# block's TopMetal1 straps; written by flow/feed_points.py.",
]
for net in ("VDD", "VSS"):
    lines.append(f"sources.{net} = [")
    lines += [f'  ["TopMetal1", {x:.3f}, {y:.3f}],' for x, y in points[net]]
    lines.append("]")
table = "\n".join(lines) + "\n"

if arguments.config is None:
    print(table, end="")
    sys.exit()

# Replace the [power] table, or add it at the end, and leave every other table as it was
config = open(arguments.config).read()
match = re.search(r"^\[power\]\n.*?(?=^\[|\Z)", config, re.M | re.S)
if match:
    config = config[:match.start()] + table + "\n" + config[match.end():].lstrip("\n")
else:
    config = config.rstrip("\n") + "\n\n" + table
open(arguments.config, "w").write(config)
print(f"{arguments.config}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")
