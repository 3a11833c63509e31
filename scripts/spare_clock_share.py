#!/usr/bin/env python3
"""Estimate of the clock power that the spare flops take, from a final DEF and the sign-off's power run.

Each spare flop adds its clock pin and a share of its leaf net's wire. The wire's share is the net's extracted
capacitance times the part of the net's rectilinear spanning tree that the spare flops add. Leaf buffers that drive
spare flops alone are listed with their whole power from the sign-off's instance table, which also holds their
output nets, so the two figures overlap and bound the share from below and above. The clock cells' internal and
switching power, summed over the power run's clock group, go beside them.
"""

import argparse
import re
import sys
from collections import defaultdict


def spare_flops(path):
    """Spare flop -> clock net, from the spare list."""
    flops = {}
    with open(path) as handle:
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) == 8 and fields[2].startswith("sg13g2_sdfrbp"):
                flops[fields[1]] = fields[7]
    if not flops:
        sys.exit(f"FAIL: no spare flop in {path}")
    return flops


def read_def(path, wanted):
    """Placement of every component, and the pins of the wanted nets."""
    places, pins = {}, defaultdict(list)
    section, net, connections = None, None, False
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("END COMPONENTS"):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1)] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1) if match.group(1) in wanted else None
                    connections = True
                if net and connections:
                    pins[net] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0])
                    connections = "+" not in line and ";" not in line
    missing = wanted - pins.keys()
    if missing:
        sys.exit(f"FAIL: {len(missing)} clock nets of spare flops not in {path}, such as {sorted(missing)[0]}")
    return places, pins


def spanning_length(points):
    """Rectilinear minimum spanning tree length."""
    if len(points) < 2:
        return 0.0
    rest = list(points[1:])
    distance = [abs(x - points[0][0]) + abs(y - points[0][1]) for x, y in rest]
    total = 0.0
    while rest:
        index = min(range(len(rest)), key=distance.__getitem__)
        total += distance.pop(index)
        x, y = rest.pop(index)
        distance = [min(d, abs(x - px) + abs(y - py)) for d, (px, py) in zip(distance, rest)]
    return total


def net_capacitance(path, wanted):
    """Total capacitance of the wanted nets in farads, from a SPEF with a name map."""
    names, capacitance, unit = {}, {}, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e-12, "FF": 1e-15}[scale.upper()]
            elif re.match(r"\*\d+ ", line):
                key, name = line.split()[:2]
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                key, value = line.split()[1:3]
                name = names.get(key, key)
                if name in wanted:
                    capacitance[name] = float(value) * unit
    missing = wanted - capacitance.keys()
    if unit is None or missing:
        sys.exit(f"FAIL: {path} lacks the unit or {len(missing)} of the nets")
    return capacitance


def pin_capacitance(path, cell, pin):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not start:
        sys.exit(f"FAIL: no cell {cell} in {path}")
    found = re.compile(r'pin\s*\(\s*"?%s"?\s*\)\s*\{[^}]*?capacitance\s*:\s*([0-9.eE+-]+)' % pin, re.S)
    match = found.search(text, start.end())
    return float(match.group(1)) * 1e-12


def clock_group(path):
    """Instances of the power run's clock group."""
    with open(path) as handle:
        names = [line.split(" ", 2)[2].strip() for line in handle if line.startswith("GROUP clock ")]
    if not names:
        sys.exit(f"FAIL: no clock group in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("instances", help="the sign-off's power instance table")
    parser.add_argument("clocks", help="the sign-off's power run log with its groups")
    parser.add_argument("--spares", help="the spare list; with it --def, --spef, --liberty and --period")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--spef")
    parser.add_argument("--liberty")
    parser.add_argument("--period", type=float, help="clock period in ns")
    parser.add_argument("--voltage", type=float, default=1.2)
    args = parser.parse_args()

    power, parts = {}, {}
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        columns = [header.index(name) for name in ("internal_w", "switching_w", "total_w")]
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            parts[fields[0]] = [float(fields[column]) for column in columns]
            power[fields[0]] = parts[fields[0]][2]
    clock_cells = clock_group(args.clocks)
    missing = [name for name in clock_cells if name not in parts]
    if missing:
        sys.exit(f"FAIL: no power for clock cell {missing[0]} in {args.instances}")
    internal = sum(parts[name][0] for name in clock_cells)
    switching = sum(parts[name][1] for name in clock_cells)
    print(f"clock cells: {len(clock_cells)}, internal {internal * 1e3:.3f} mW, switching {switching * 1e3:.3f} mW")
    if not args.spares:
        return 0
    if not (args.def_file and args.spef and args.liberty and args.period):
        parser.error("--spares needs --def, --spef, --liberty and --period")

    flops = spare_flops(args.spares)
    nets = set(flops.values())
    places, pins = read_def(args.def_file, nets)
    capacitance = net_capacitance(args.spef, nets)
    clock_pin = pin_capacitance(args.liberty, "sg13g2_sdfrbp_1", "CLK")

    wire, alone = 0.0, []
    for net in sorted(nets):
        sinks = [(inst, pin) for inst, pin in pins[net] if inst != "PIN"]
        every = spanning_length([places[inst] for inst, _ in sinks])
        others = spanning_length([places[inst] for inst, _ in sinks if inst not in flops])
        if every > 0:
            wire += capacitance[net] * (every - others) / every
        if not any(inst not in flops and pin == "CLK" for inst, pin in sinks):
            alone.append(net)

    frequency = 1e9 / args.period
    added = len(flops) * clock_pin + wire
    print(f"spare flops: {len(flops)} on {len(nets)} clock nets")
    print(f"clock pins: {len(flops) * clock_pin * 1e15:.0f} fF, wire share: {wire * 1e15:.0f} fF, "
          f"{added * args.voltage ** 2 * frequency * 1e3:.3f} mW at {args.voltage} V and {frequency / 1e6:.1f} MHz")
    drivers = ["clkbuf" + net[len("clknet"):] for net in alone]
    missing = [name for name in drivers if name not in power]
    if missing:
        sys.exit(f"FAIL: no power for {missing[0]} in {args.instances}")
    print(f"leaf buffers that drive spare flops alone: {len(drivers)}, "
          f"{sum(power[name] for name in drivers) * 1e3:.3f} mW with their output nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
