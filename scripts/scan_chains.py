#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from each scan_in port to its scan_out port.

Prints one line a chain: its index, flop count and whether the chain inverts, as the scan shift bench reads them.
"""

import re
import sys
from collections import defaultdict

netlist = open(sys.argv[1]).read()
body = netlist[netlist.index(";") + 1:]

# Cells and their pin connections
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)?\s*\)")

loads = defaultdict(list)
outputs = {}
for master, name, pins in instance_pattern.findall(body):
    connections = dict(pin_pattern.findall(pins))
    if master.startswith("sg13g2_sdf"):
        loads[connections.get("SCD")].append(("flop", name))
        outputs[name] = connections.get("Q")
    elif re.match(r"sg13g2_(buf|inv|dlygate\w+)_\d+$", master):
        loads[connections.get("A")].append(("inv" if master.startswith("sg13g2_inv_") else "buf", name))
        outputs[name] = connections.get("X") or connections.get("Y")

# Output ports assigned from another net
for port, net in re.findall(r"^\s*assign\s+(scan_out\[\d+\])\s*=\s*(\\\S+|[\w\[\]]+)\s*;", body, re.M):
    loads[net].append(("port", port))


def next_link(net, inverted):
    """The next flop or scan output reached from a net through buffers and inverters."""
    found = []
    pending = [(net, inverted)]
    while pending:
        net, inverted = pending.pop()
        if re.fullmatch(r"scan_out\[\d+\]", net or ""):
            found.append(("port", net, inverted))
        for kind, name in loads.get(net, []):
            if kind in ("flop", "port"):
                found.append((kind, name, inverted))
            else:
                pending.append((outputs[name], inverted ^ (kind == "inv")))
    return found


failed = False
for index in range(8):
    net = f"scan_in[{index}]"
    inverted = False
    flops = 0
    while True:
        links = next_link(net, inverted)
        if len(links) != 1:
            print(f"chain {index}: {len(links)} links after {flops} flops, from net {net}", file=sys.stderr)
            failed = True
            break
        kind, name, inverted = links[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                print(f"chain {index}: ends at {name}", file=sys.stderr)
                failed = True
            else:
                print(f"{index} {flops} {int(inverted)}")
            break
        flops += 1
        net = outputs[name]

sys.exit(1 if failed else 0)
