#!/usr/bin/env python3
"""Holds a clock-arrival report (flow/clock_arrivals.tcl) to the tree bound and, at the slow corner, the SRAM lead,
and where a sign-off report is given, its clock-tree power to a ceiling.

A miss passes only where the pending list holds a row under KEY.CLOCK.CORNER_spread, KEY.sram_lead or
KEY.clock_power.
"""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--corner", required=True, choices=["slow", "fast"])
parser.add_argument("--spread", type=float, required=True)
parser.add_argument("--lead", type=float, nargs=2, default=[0.6, 0.8])
parser.add_argument("--key", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--report", help="the sign-off's report.json whose clock_power_mw is held to --clock-power")
parser.add_argument("--clock-power", type=float)
arguments = parser.parse_args()

text = open(arguments.log).read()
pending = set()
for line in open(arguments.pending):
    if line.strip():
        pending.add(line.split()[0])

misses = []
spreads = re.findall(r"^(clk|ft_clk|cfg_clk)\s+registers\s+\d+\s+\S+\s+\S+\s+(\S+)$", text, re.M)
if {clock for clock, _ in spreads} != {"clk", "ft_clk", "cfg_clk"}:
    sys.exit(f"{arguments.log}: no register line for every clock")
for clock, spread in spreads:
    if float(spread) > arguments.spread:
        misses.append((f"{arguments.key}.{clock}.{arguments.corner}_spread",
                       f"{clock} registers spread {spread} ns at the {arguments.corner} corner, over {arguments.spread} ns"))

if arguments.corner == "slow":
    section = text.split("\npin ", 1)
    if len(section) != 2:
        sys.exit(f"{arguments.log}: no SRAM clock pin table")
    leads = re.findall(r"^(\S+/[AB]_CLK)\s+\S+\s+\S+\s+\d+\s+\S+\s+\S+\s+\S+\s+(\S+)$", section[1], re.M)
    if len(leads) != 11:
        sys.exit(f"{arguments.log}: {len(leads)} SRAM clock pins where the block has 11")
    low, high = arguments.lead
    for pin, lead in leads:
        if not low <= float(lead) <= high:
            misses.append((f"{arguments.key}.sram_lead", f"{pin} leads its registers by {lead} ns, outside {low} to {high} ns"))

if arguments.report:
    power = json.load(open(arguments.report))["figures"].get("clock_power_mw")
    if power is None or arguments.clock_power is None:
        sys.exit(f"{arguments.report}: no clock_power_mw, or no ceiling given")
    if power > arguments.clock_power:
        misses.append((f"{arguments.key}.clock_power", f"clock-tree power {power:.2f} mW, over {arguments.clock_power} mW"))
    else:
        print(f"clock-tree power {power:.2f} mW, within {arguments.clock_power} mW")

status = 0
for key, message in misses:
    if key in pending:
        print(f"{message}: listed in the pending list as {key}")
    else:
        print(f"{message}: not listed")
        status = 1
if not misses:
    print(f"every tree within {arguments.spread} ns at the {arguments.corner} corner"
          + (f", every SRAM clock pin {arguments.lead[0]} to {arguments.lead[1]} ns ahead" if arguments.corner == "slow" else ""))
sys.exit(status)
