#!/usr/bin/env python3
"""Turn the synthesized netlist of an ECO's logic module into a list of its ports, cells and their pin nets.

Each line is a Tcl list: "port NAME DIRECTION" or "cell NAME MASTER PIN NET PIN NET ...".

Ports keep their names (bus bits as name[i]); internal nets and cells are prefixed, so that they cannot meet a
name of the routed design.
"""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    text = re.sub(r"/\*.*?\*/", "", open(args.netlist).read(), flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit(f"{args.netlist}: no module")
    body = module.group(3)

    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([\w\s,]+);", body):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    cells = []
    for master, name, pins in re.findall(r"\b(sg13g2_\w+)\s+(\S+)\s*\((.*?)\)\s*;", body, re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", pins):
            if not net:
                continue
            if net not in ports and not re.fullmatch(r"[\w\[\]]+", net):
                raise SystemExit(f"{args.netlist}: cell {name} pin {pin}: can't read net '{net}'")
            connections[pin] = net if net in ports else args.prefix + net.strip("\\_").replace("[", "_").replace("]", "")
        cells.append({"name": args.prefix + name.strip("\\_"), "master": master, "pins": connections})

    leftover = re.sub(r"\b(sg13g2_\w+)\s+(\S+)\s*\((.*?)\)\s*;", "", body, flags=re.S)
    leftover = re.sub(r"\b(input|output|wire)\b[^;]*;", "", leftover)
    if leftover.strip():
        raise SystemExit(f"{args.netlist}: unread lines: {leftover.strip()[:200]}")
    if not cells:
        raise SystemExit(f"{args.netlist}: no cells")

    with open(args.output, "w") as out:
        for port, direction in ports.items():
            out.write(f"port {{{port}}} {direction}\n")
        for cell in cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in cell["pins"].items())
            out.write(f"cell {cell['name']} {cell['master']} {pins}\n")
    print(f"{module.group(1)}: {len(cells)} cells, {len(ports)} port bits")


if __name__ == "__main__":
    main()
