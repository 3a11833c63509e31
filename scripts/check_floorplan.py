#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets of the plan.

Usage: check_floorplan.py PLACED.def SETTINGS.mk [SETTINGS.mk ...] [--utilization SHARE]
A later settings file overrides an earlier one, as in the flow. Exits 1 and names each miss when a target is not met.
"""

import os
import re
import sys
from collections import defaultdict

# Targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.05
ASPECT = 1.4
ASPECT_TOLERANCE = 0.05
HALO_UM = 10.0
EDGE_UM = 1.0
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAIN_CLOCKS = ["clk"] * 6 + ["ft_clk", "cfg_clk"]

# Macro rows and orientations: N is pins down, FS (mirrored about x) pins up
MACROS = {
    ("u_strip_buf", 0): ("north", "west", "N"),
    ("u_strip_buf", 1): ("north", "east", "N"),
    ("u_strip_buf", 2): ("north", "east", "N"),
    ("u_ref_rows", 0): ("middle", "west", "N"),
    ("u_strip_buf", 3): ("middle", "east", "FS"),
    ("u_strip_buf", 4): ("middle", "east", "FS"),
    ("u_ref_rows", 1): ("south", "west", "FS"),
    ("u_ir_diff", 0): ("south", "east", "FS"),
    ("u_ir_diff", 1): ("south", "east", "FS"),
}

# Pin edges by interface
PIN_EDGES = [
    (r"^(pix_|cfg_|scan_|test_mode$|clk$|rst_n$)", "west"),
    (r"^(rgb_|ir_)", "east"),
    (r"^(axi_|ft_out_)", "south"),
    (r"^(ft_in_|ft_clk$|ft_rst_n$)", "north"),
]

failures = []


def fail(message):
    failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_cells(paths):
    """Size and pin directions of each cell."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = dict(re.findall(r"PIN (\S+).*?DIRECTION (\w+)", body, re.S))
            cells[name] = (float(size.group(1)), float(size.group(2)), pins)
    return cells


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        components[name] = (master, location)

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.S | re.M):
        name, net, rest = match.groups()
        if "USE POWER" in rest or "USE GROUND" in rest:
            continue
        layer = re.search(r"LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        direction = re.search(r"DIRECTION (\w+)", rest)
        pins[name] = (layer.group(1) if layer else None,
                      (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
                      direction.group(1) if direction else None)

    blockages = []
    for match in re.finditer(r"^\s*- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"), re.M):
        soft = "SOFT" in match.group(1) and "COMPONENT" not in match.group(1)
        blockages.append((soft, [int(v) / units for v in match.groups()[1:]]))

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", section("NETS"), re.M):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))

    return die, components, pins, blockages, nets, text


def main():
    global UTILIZATION
    arguments = sys.argv[1:]
    if "--utilization" in arguments:
        index = arguments.index("--utilization")
        UTILIZATION = float(arguments[index + 1])
        del arguments[index:index + 2]
    if len(arguments) < 2:
        sys.exit(__doc__)
    def_path = arguments[0]
    settings = {}
    for settings_path in arguments[1:]:
        settings.update(read_settings(settings_path))

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    cells = read_lef_cells([os.path.join(platform, "sg13g2_stdcell.lef"),
                            os.path.join(sram, "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
                            os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")])

    die, components, pins, blockages, nets, text = read_def(def_path)
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # Outline and starting utilization
    aspect = core_width / core_height
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fail(f"core aspect {aspect:.3f}, not {ASPECT} within {ASPECT_TOLERANCE}")
    area = 0.0
    for master, location in components.values():
        if master not in cells:
            fail(f"no LEF size for {master}")
            continue
        if not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            area += cells[master][0] * cells[master][1]
    utilization = area / (core_width * core_height)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.1%}, not {UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.0%}")

    # Macro rows and orientations
    macros = {name: value for name, value in components.items() if value[0].startswith("RM_IHPSG13")}
    found = {}
    for name in macros:
        match = re.match(r"(u_[a-z_]+)[./][^0-9]*([0-9]+)", name)
        if match:
            found[(match.group(1), int(match.group(2)))] = name
    boxes = []
    for key, (row, side, orient) in MACROS.items():
        if key not in found:
            fail(f"macro {key[0]} {key[1]} missing")
            continue
        name = found[key]
        master, location = macros[name]
        if location is None:
            fail(f"macro {name} is not placed")
            continue
        x, y, placed_orient = location
        width, height = cells[master][0], cells[master][1]
        if placed_orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
        if placed_orient != orient:
            fail(f"macro {name} faces {placed_orient}, not {orient}")
        if row == "north" and abs(y + height - core[3]) > EDGE_UM:
            fail(f"macro {name} is not in the north row at the core's top edge")
        if row == "south" and abs(y - core[1]) > EDGE_UM:
            fail(f"macro {name} is not in the south row at the core's bottom edge")
        if row == "middle" and not (core[1] + height < y and y + height < core[3] - height):
            fail(f"macro {name} is not in the middle row")
        if side == "west" and abs(x - core[0]) > EDGE_UM:
            fail(f"macro {name} is not at the core's west edge")

    # Keep-outs: a hard blockage over each macro and its halo, and a soft one in the channel
    for name, left, bottom, right, top in boxes:
        if not any(not soft and box[0] <= left - HALO_UM + 0.01 and box[1] <= bottom - HALO_UM + 0.01
                   and box[2] >= right + HALO_UM - 0.01 and box[3] >= top + HALO_UM - 0.01
                   for soft, box in blockages):
            fail(f"macro {name} has no keep-out of {HALO_UM} um")
    if not any(soft for soft, box in blockages):
        fail("no soft blockage over the channel")
    for name, (master, location) in components.items():
        if master.startswith("RM_IHPSG13") or location is None or master not in cells:
            continue
        x, y = location[0] + cells[master][0] / 2, location[1] + cells[master][1] / 2
        for macro, left, bottom, right, top in boxes:
            if left - HALO_UM + 0.5 < x < right + HALO_UM - 0.5 and bottom - HALO_UM + 0.5 < y < top + HALO_UM - 0.5:
                fail(f"cell {name} lies in the keep-out of {macro}")
                break

    # Pins by edge and layer
    for name, (layer, location, direction) in pins.items():
        bare = re.sub(r"\[\d+\]$", "", name)
        edge = next((side for pattern, side in PIN_EDGES if re.match(pattern, bare)), None)
        if edge is None:
            fail(f"pin {name} belongs to no interface")
            continue
        if location is None:
            fail(f"pin {name} is not placed")
            continue
        x, y = location
        actual = {"west": abs(x - die[0]) < EDGE_UM, "east": abs(x - die[2]) < EDGE_UM,
                  "south": abs(y - die[1]) < EDGE_UM, "north": abs(y - die[3]) < EDGE_UM}
        if not actual[edge]:
            fail(f"pin {name} is not on the {edge} edge")
        if layer not in SIGNAL_LAYERS:
            fail(f"pin {name} is on {layer}, above {TOP_SIGNAL_LAYER}")

    # Routing layers
    if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if nets_section and re.search(r"TopMetal[12]", nets_section.group(1)):
        fail("signal wiring above Metal5")

    # Scan chains: follow each scan_in through buffers and scan flops to scan_out
    driven_by = {}
    loads = defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if pins.get(pin, (None, None, None))[2] == "INPUT":
                    driven_by[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = components.get(inst, (None, None))[0]
            direction = cells.get(master, (0, 0, {}))[2].get(pin, "INPUT")
            if direction == "OUTPUT":
                driven_by[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    output_net = {}
    for net, (inst, pin) in driven_by.items():
        output_net[(inst, pin)] = net
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driven_by:
                return None
            driver, pin = driven_by[net]
            if driver == "PIN":
                return pin
            net = pin_net.get((driver, "CLK")) or pin_net.get((driver, "A"))
        return None

    def next_link(net, index):
        """The scan flop or scan_out port that a net reaches through buffers and inverters, and the inversions."""
        frontier = [(net, 0)]
        for _ in range(16):
            following = []
            for current, inversions in frontier:
                for inst, pin in loads.get(current, []):
                    if inst == "PIN" and pin == f"scan_out[{index}]":
                        return "PIN", inversions
                    if pin == "SCD":
                        return inst, inversions
                    if inst == "PIN" or pin != "A":
                        continue
                    master = components[inst][0]
                    if re.match(r"sg13g2_(buf|dly)", master):
                        following.append((pin_net.get((inst, "X")), inversions))
                    elif re.match(r"sg13g2_inv_", master):
                        following.append((pin_net.get((inst, "Y")), inversions + 1))
            frontier = [(current, inversions) for current, inversions in following if current]
        return None, 0

    for index, clock in enumerate(CHAIN_CLOCKS):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        flops = []
        inverted = 0
        ends = False
        while net is not None and len(flops) <= len(components):
            link, inversions = next_link(net, index)
            inverted += inversions
            if link == "PIN":
                ends = True
                break
            if link is None:
                break
            flops.append(link)
            net = pin_net.get((link, "Q"))
        if not flops or not ends:
            fail(f"scan chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            continue
        if inverted % 2:
            fail(f"scan chain {index} inverts between scan_in[{index}] and scan_out[{index}]")
        clocks = {clock_of(inst) for inst in flops}
        if clocks != {clock}:
            fail(f"scan chain {index} is clocked by {sorted(map(str, clocks))}, not {clock}")
        print(f"scan chain {index}: {len(flops)} flops on {clock}")

    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, utilization {utilization:.1%}")
    if failures:
        for message in failures[:40]:
            print(f"FAIL: {message}")
        if len(failures) > 40:
            print(f"FAIL: and {len(failures) - 40} more")
        sys.exit(1)
    print("floorplan and scan targets met")


main()
