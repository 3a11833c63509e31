#!/usr/bin/env python3
"""Worst static IR drop of each supply rail against the plan's own budget, from the node voltages of a sign-off run.

The sign-off's ir check writes NET.voltage.csv for each supply net, with the voltage at every cell supply pin, and
checks the specification's limit. This script holds the same voltages to a tighter budget. The drop of VDD is the
supply less the lowest voltage, and that of VSS the highest voltage above ground.
"""

import argparse
import csv
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("folder", type=Path, help="the sign-off run's ir folder, holding VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("--budget", type=float, default=1.5, help="largest drop allowed, percent of the supply")
parser.add_argument("--supply", type=float, default=1.2,
                    help="supply voltage of the sign-off's IR-drop corner, the typical 1.20 V")
arguments = parser.parse_args()

failed = []
for net in ("VDD", "VSS"):
    path = arguments.folder / f"{net}.voltage.csv"
    if not path.is_file():
        failed.append(f"{path} is missing")
        continue
    voltages = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            try:
                voltages.append(float(row["Voltage"]))
            except (KeyError, TypeError, ValueError):
                failed.append(f"{path}: unreadable row {row}")
                break
    if not voltages:
        failed.append(f"{path} holds no voltage")
        continue
    drop = arguments.supply - min(voltages) if net == "VDD" else max(voltages)
    percent = 100.0 * drop / arguments.supply
    print(f"{net}: {len(voltages)} pins, worst drop {1000.0 * drop:.2f} mV, {percent:.3f}% of {arguments.supply} V")
    if percent > arguments.budget:
        failed.append(f"{net} drops {percent:.3f}%, above the budget of {arguments.budget}%")

for line in failed:
    print(f"FAIL {line}")
if not failed:
    print(f"every rail within {arguments.budget}%")
sys.exit(1 if failed else 0)
