#!/usr/bin/env python3
"""Cell count and area by unit of a flat netlist whose cell names begin with their unit's instance path."""

import re
import sys
from collections import Counter, defaultdict

netlist = open(sys.argv[1]).read()
cells = re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", netlist, re.M)

by_unit = Counter()
kinds = defaultdict(Counter)
added = Counter()
for master, name in cells:
    name = name.lstrip("\\")
    match = re.match(r"(u_[a-z_]+)[./]", name)
    spare = re.match(r"spare_g[0-9]+_", name)
    unit = match.group(1) if match else "spares" if spare else "top level"
    if not match and not spare:
        added[re.sub(r"[0-9_]+$", "", re.sub(r"\$.*", "", name)) or "unnamed"] += 1
    by_unit[unit] += 1
    if master.startswith("RM_"):
        kinds[unit]["macros"] += 1
    elif re.match(r"sg13g2_s?df", master):
        kinds[unit]["flops"] += 1
    elif master.startswith("sg13g2_dly"):
        kinds[unit]["delay cells"] += 1
    elif master.startswith("sg13g2_tie"):
        kinds[unit]["ties"] += 1
    elif re.match(r"sg13g2_(buf|inv)_", master):
        kinds[unit]["buffers and inverters"] += 1
    elif master.startswith("sg13g2_slgcp"):
        kinds[unit]["clock gates"] += 1

columns = ["flops", "clock gates", "buffers and inverters", "delay cells", "ties", "macros"]
print(f"{'unit':16} {'cells':>7} " + " ".join(f"{c:>12.12}" for c in columns))
for unit, count in sorted(by_unit.items(), key=lambda item: -item[1]):
    print(f"{unit:16} {count:7d} " + " ".join(f"{kinds[unit][c]:12d}" for c in columns))
total = Counter()
for unit in kinds:
    total.update(kinds[unit])
print(f"{'total':16} {sum(by_unit.values()):7d} " + " ".join(f"{total[c]:12d}" for c in columns))

# Cells outside the units, by name stem: those of synthesis, then those that the layout steps add
print()
print(f"{'outside the units':24} {'cells':>7}")
for stem, count in sorted(added.items(), key=lambda item: -item[1]):
    print(f"{stem:24} {count:7d}")
