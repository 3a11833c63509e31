#!/usr/bin/env python3
"""Routed length of a net against the straight-line estimate, from DEFs alone.

Usage: clock_net_route.py --final-def DEF [--cts-def DEF] [--lef LEF ...] [--children] NET_OR_DRIVER ...

For each net (a net name, or an instance name, which stands for the net on its output): the routed wire length by
layer and the vias by cut layer from the routed DEF's NETS section; and the half-perimeter and rectilinear Steiner
length (iterated 1-Steiner over the Hanan grid, exact enough for clock nets of a few pins) of its pins, at the
routed DEF and, where --cts-def is given, at that DEF's placement (the tree stage's). The detour is the routed length
over the Steiner length. With --children the nets driven by the net's loads are reported too (a branch and its
leaves). Pin places are the centres of the pins' LEF shapes, turned by the instance's orientation.
flow/clock_net_report.tcl gives the same nets' delays and arrivals on extracted parasitics.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

DEFAULT_LEFS = [
    "{flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
    "{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
]


def read_lef_pins(paths):
    """Master name -> (width, height, {pin: (x, y) centre of its shapes' bounding box})."""
    masters = {}
    for path in paths:
        master = pin = None
        size = None
        pins = {}
        box = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pins, size = words[1], {}, None
                elif words[0] == "SIZE" and master:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin, box = words[1], None
                elif words[0] == "RECT" and pin:
                    numbers = [float(n) for n in words[1:5] if n != "MASK"]
                    x0, y0, x1, y1 = numbers[-4:]
                    if box is None:
                        box = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
                    else:
                        box = [min(box[0], x0, x1), min(box[1], y0, y1), max(box[2], x0, x1), max(box[3], y0, y1)]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if box is not None:
                            pins[pin] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                        pin = None
                    elif master and words[1] == master:
                        if size is None:
                            sys.exit(f"{path}: macro {master} has no SIZE")
                        masters[master] = (size[0], size[1], pins)
                        master = None
    return masters


def orient_point(x, y, width, height, orient):
    """A point of a master in the placed instance's frame, relative to the placement's lower left corner."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def unescape(name):
    return name.replace("\\", "")


def read_def(path, wanted_nets, wanted_insts, routing):
    """Units, placements of wanted_insts, the connections (and, with routing, the wiring) of wanted_nets, and the
    VIAS section's cut layers. A wanted name may be an instance standing for its output net: nets of every wanted
    instance's pins are kept so that the caller can resolve it."""
    units = None
    places = {}
    nets = {}
    via_cuts = {}
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    current = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("VIAS"):
                    section = "VIAS"
                elif line.startswith("COMPONENTS"):
                    section = "COMPONENTS"
                elif line.startswith("NETS"):
                    section = "NETS"
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "VIAS":
                match = re.match(r"^\s*-\s+(\S+).*?\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", line)
                if match:
                    via_cuts[match.group(1)] = match.group(2)
            elif section == "COMPONENTS":
                if line.lstrip().startswith("-"):
                    match = component.match(line)
                    if match and unescape(match.group(1)) in wanted_insts:
                        name, master, x, y, orient = match.groups()
                        places[unescape(name)] = (master, int(x), int(y), orient)
            elif section == "NETS":
                if current is None:
                    stripped = line.lstrip()
                    if not stripped.startswith("- "):
                        continue
                    name = unescape(stripped.split()[1])
                    statement = [line]
                    current = name
                else:
                    statement.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(statement)
                    pins = [(unescape(inst), pin) for inst, pin in
                            re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])]
                    keep = current in wanted_nets or any(inst in wanted_insts for inst, _ in pins)
                    if keep:
                        nets[current] = {"pins": pins, "text": text if routing else ""}
                    current = None
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    return units, places, nets, via_cuts


def routed_lengths(text, units, via_cuts):
    """Wire length by layer (um) and via count by cut layer of a net statement's regular wiring."""
    lengths = defaultdict(float)
    vias = defaultdict(int)
    body = text.split("+ ROUTED", 1)
    if len(body) < 2:
        return lengths, vias
    wiring = re.split(r"\+\s*(?:FIXED|COVER|SHIELD\s+\S+|NOSHIELD|ROUTED)\b", body[1])
    tokens = " ".join(wiring).replace(";", " ").replace("(", " ( ").replace(")", " ) ").split()
    # The wiring ends at the next net property
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            layer, last = tokens[index + 1], None
            index += 2
            continue
        if token == "+":
            break
        if token == "(":
            close = tokens.index(")", index)
            point = tokens[index + 1:close]
            if last is None:
                x, y = float(point[0]), float(point[1])
            else:
                x = last[0] if point[0] == "*" else float(point[0])
                y = last[1] if point[1] == "*" else float(point[1])
            if last is not None and layer is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            index = close + 1
            continue
        if token in ("TAPER", "VIRTUAL"):
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if layer is None:
            # First token after ROUTED is the layer
            layer, last = token, None
            index += 1
            continue
        if re.match(r"^(N|S|E|W|FN|FS|FE|FW)$", token):
            index += 1
            continue
        # A via name
        cut = via_cuts.get(token)
        if cut is None:
            match = re.match(r"^(top)?via(\d)", token, re.I)
            cut = ("TopVia" if match.group(1) else "Via") + match.group(2) if match else token
        vias[cut] += 1
        index += 1
    return dict(lengths), dict(vias)


def pin_points(net, places, masters, units, def_path):
    points = []
    for inst, pin in net["pins"]:
        if inst == "PIN":
            continue
        if inst not in places:
            sys.exit(f"{def_path}: no placement of {inst}")
        master, x, y, orient = places[inst]
        if master not in masters:
            sys.exit(f"no LEF of master {master} (give it with --lef)")
        width, height, pins = masters[master]
        if pin not in pins:
            sys.exit(f"LEF master {master} has no pin {pin}")
        dx, dy = orient_point(*pins[pin], width, height, orient)
        points.append((x / units + dx, y / units + dy))
    return points


def mst_length(points):
    if len(points) < 2:
        return 0.0
    inside = [False] * len(points)
    best = [float("inf")] * len(points)
    best[0] = 0.0
    total = 0.0
    for _ in points:
        index = min((i for i in range(len(points)) if not inside[i]), key=lambda i: best[i])
        inside[index] = True
        total += best[index]
        for other in range(len(points)):
            if not inside[other]:
                distance = abs(points[index][0] - points[other][0]) + abs(points[index][1] - points[other][1])
                best[other] = min(best[other], distance)
    return total


def steiner_length(points):
    """Iterated 1-Steiner: add the Hanan point that shortens the spanning tree most, while one does."""
    points = list(dict.fromkeys(points))
    if len(points) > 40:
        return mst_length(points)
    current = mst_length(points)
    hanan = {(x, y) for x, _ in points for _, y in points} - set(points)
    while True:
        best_point, best_length = None, current
        for candidate in hanan:
            length = mst_length(points + [candidate])
            if length < best_length - 1e-6:
                best_point, best_length = candidate, length
        if best_point is None:
            return current
        points.append(best_point)
        hanan.discard(best_point)
        current = best_length


def half_perimeter(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("names", nargs="+", help="net names, or instance names for the nets on their outputs")
    parser.add_argument("--final-def", required=True, help="routed DEF")
    parser.add_argument("--cts-def", help="DEF of the tree stage, for its placement's straight-line estimate")
    parser.add_argument("--lef", action="append", help="LEFs of the masters (default: the kit's cells and SRAMs)")
    parser.add_argument("--children", action="store_true", help="also the nets driven by each net's loads")
    arguments = parser.parse_args()

    lefs = arguments.lef or [path.format(flow=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                         pdk=os.environ.get("PDK_ROOT", "/opt/pdk")) for path in DEFAULT_LEFS]
    masters = read_lef_pins(lefs)
    names = [unescape(name) for name in arguments.names]

    # First pass: nets and their pins; the children need a second look at the loads' output nets
    units, _, nets, via_cuts = read_def(arguments.final_def, set(names), set(names), routing=False)

    def output_net(inst):
        for net_name, net in nets.items():
            for pin_inst, pin in net["pins"]:
                if pin_inst == inst and pin in ("X", "Y", "Q", "GCLK", "Z"):
                    return net_name
        return None

    selected = []
    for name in names:
        if name in nets:
            net_name = name
        else:
            net_name = output_net(name)
            if net_name is None:
                sys.exit(f"{arguments.final_def}: {name} is neither a net nor an instance driving one")
            print(f"{name} is an instance: its output net is {net_name}")
        if net_name not in selected:
            selected.append(net_name)
    loads_of = {}
    if arguments.children:
        load_insts = set()
        for net_name in selected:
            pins = nets[net_name]["pins"]
            load_insts |= {inst for inst, pin in pins[1:]}
        _, _, more, _ = read_def(arguments.final_def, set(), load_insts, routing=False)
        nets.update(more)
        for net_name in list(selected):
            children = []
            for inst, pin in nets[net_name]["pins"][1:]:
                child = output_net(inst)
                if child and child not in children:
                    children.append(child)
            loads_of[net_name] = children
            selected += [child for child in children if child not in selected]

    wanted_insts = {inst for net_name in selected for inst, _ in nets[net_name]["pins"]}
    _, final_places, final_nets, via_cuts = read_def(arguments.final_def, set(selected), wanted_insts, routing=True)
    cts = None
    if arguments.cts_def:
        cts_units, cts_places, cts_nets, _ = read_def(arguments.cts_def, set(selected), wanted_insts, routing=False)
        cts = (cts_units, cts_places, cts_nets)

    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    header = "%-26s %4s %9s" % ("net", "pins", "routed") + "".join(" %9s" % layer for layer in layers) + \
        " %5s %9s %9s %9s %9s %7s" % ("vias", "hpwl", "steiner", "cts hpwl", "cts stnr", "detour")
    print(header)
    for net_name in selected:
        if net_name not in final_nets:
            sys.exit(f"{arguments.final_def}: no net {net_name}")
        net = final_nets[net_name]
        lengths, vias = routed_lengths(net["text"], units, via_cuts)
        routed = sum(lengths.values())
        if routed <= 0:
            sys.exit(f"{arguments.final_def}: net {net_name} has no routed wire")
        points = pin_points(net, final_places, masters, units, arguments.final_def)
        steiner = steiner_length(points)
        cts_hpwl = cts_steiner = "-"
        reference = steiner
        if cts:
            cts_units, cts_places, cts_nets = cts
            if net_name not in cts_nets:
                sys.exit(f"{arguments.cts_def}: no net {net_name}")
            cts_points = pin_points(cts_nets[net_name], cts_places, masters, cts_units, arguments.cts_def)
            cts_hpwl = "%.1f" % half_perimeter(cts_points)
            reference = steiner_length(cts_points)
            cts_steiner = "%.1f" % reference
        print("%-26s %4d %9.1f" % (net_name, len(points), routed) +
              "".join(" %9.1f" % lengths.get(layer, 0.0) for layer in layers) +
              " %5d %9.1f %9.1f %9s %9s %7.2f" % (sum(vias.values()), half_perimeter(points), steiner, cts_hpwl,
                                                   cts_steiner, routed / reference if reference > 0 else float("nan")))
        extra = set(lengths) - set(layers)
        if extra:
            print("  also on layers: " + ", ".join("%s %.1f" % (layer, lengths[layer]) for layer in sorted(extra)))
        print("  vias: " + ", ".join("%s %d" % (cut, count) for cut, count in sorted(vias.items())))
    if loads_of:
        for net_name, children in loads_of.items():
            print(f"{net_name} drives {len(children)} nets below: {' '.join(children)}")


if __name__ == "__main__":
    main()
