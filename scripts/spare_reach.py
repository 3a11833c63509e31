#!/usr/bin/env python3
"""Reach of the spare-cell groups in a placed or routed DEF.

Every standard cell other than fill, tap, decap and the spares themselves must have a spare group within 200 um of
its centre, and the straight line between the cell and the group's centre (the mean of its cells' centres) must
cross no macro. Prints the cells checked, the worst distance and every cell out of reach, and exits 1 if there is
one. A DEF that cannot be read, or holds no spare group, exits 2.
"""

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r"^spare_(g\d+)_([a-z0-9]+)_(\d+)$")
SKIPPED_CLASSES = ("SPACER", "WELLTAP", "ENDCAP")
SKIPPED_MASTERS = re.compile(r"fill|decap|tap", re.I)
ROTATED = ("E", "W", "FE", "FW")


class DefError(Exception):
    pass


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "ihp-sg13g2"))
    return [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
        sorted(glob.glob(os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef")))


def read_lefs(paths):
    """Size and class of every LEF macro, by name."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise DefError(f"cannot read LEF {path}: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            if size is None or kind is None:
                raise DefError(f"LEF macro {name} in {path} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    if not masters:
        raise DefError("the LEF files hold no macros")
    return masters


def statements(lines, end):
    """DEF statements, each up to its semicolon, until the END line of the section."""
    pending = ""
    for line in lines:
        if line.startswith(end):
            return
        pending += " " + line.strip()
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            if statement.strip():
                yield statement.strip()
    raise DefError(f"the DEF ends before '{end}'")


def read_components(path, masters):
    """Components of a DEF with their box in um, read in one pass that stops after the COMPONENTS section."""
    units = None
    components = []
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read DEF {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                if units is None:
                    raise DefError("the DEF has no UNITS line before its COMPONENTS")
                for statement in statements(handle, "END COMPONENTS"):
                    head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
                    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
                    if head is None:
                        raise DefError(f"unreadable component: {statement[:80]}")
                    name, master = head.groups()
                    if place is None:
                        raise DefError(f"component {name} is not placed")
                    if master not in masters:
                        raise DefError(f"no LEF macro {master} for component {name}")
                    width, height, kind = masters[master]
                    x, y, orient = int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)
                    if orient in ROTATED:
                        width, height = height, width
                    components.append({"name": name, "master": master, "class": kind, "orient": orient,
                                       "box": (x, y, x + width, y + height)})
                return components
    raise DefError(f"no COMPONENTS section in {path}")


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def crosses(x1, y1, x2, y2, box):
    """True when the segment crosses the box (Liang and Barsky's clipping)."""
    left, bottom, right, top = box
    dx, dy = x2 - x1, y2 - y1
    enter, leave = 0.0, 1.0
    for p, q in ((-dx, x1 - left), (dx, right - x1), (-dy, y1 - bottom), (dy, top - y1)):
        if p == 0:
            if q < 0:
                return False
            continue
        ratio = q / p
        if p < 0:
            if ratio > leave:
                return False
            enter = max(enter, ratio)
        else:
            if ratio < enter:
                return False
            leave = min(leave, ratio)
    return True


def spare_groups(components):
    """Spare cells by group name."""
    groups = defaultdict(list)
    for component in components:
        match = SPARE_NAME.match(component["name"])
        if match:
            groups[match.group(1)].append(component)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="LEF file of cells or macros (repeat); the default is "
                        "the platform's standard-cell LEF and the kit's SRAM LEFs")
    parser.add_argument("--reach", type=float, default=200.0, help="largest distance in um (default 200)")
    parser.add_argument("--drop", action="append", default=[], metavar="GROUP",
                        help="leave out a group, such as g042, as if it had been removed (repeat)")
    parser.add_argument("--groups", action="store_true", help="prints every group with the cells only it reaches")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef or default_lefs())
        components = read_components(arguments.def_file, masters)
    except DefError as error:
        print(f"spare_reach.py: {error}", file=sys.stderr)
        return 2

    groups = spare_groups(components)
    for name in arguments.drop:
        if name not in groups:
            print(f"spare_reach.py: no group {name} to drop", file=sys.stderr)
            return 2
        del groups[name]
    if not groups:
        print(f"spare_reach.py: no spare groups in {arguments.def_file}", file=sys.stderr)
        return 2

    macros = [component["box"] for component in components if component["class"] == "BLOCK"]
    spare_area = sum((cell["box"][2] - cell["box"][0]) * (cell["box"][3] - cell["box"][1])
                     for cells in groups.values() for cell in cells)
    centres = {}
    for name, cells in groups.items():
        points = [centre(cell["box"]) for cell in cells]
        centres[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Groups in buckets of the reach, so that each cell looks at its own bucket and the eight around it
    size = arguments.reach
    buckets = defaultdict(list)
    for name, (x, y) in centres.items():
        buckets[(math.floor(x / size), math.floor(y / size))].append(name)

    checked = 0
    worst = (0.0, None, None)
    uncovered = []
    sole = defaultdict(int)
    for component in components:
        if component["class"] == "BLOCK" or SPARE_NAME.match(component["name"]):
            continue
        if any(word in component["class"] for word in SKIPPED_CLASSES) or SKIPPED_MASTERS.search(component["master"]):
            continue
        checked += 1
        x, y = centre(component["box"])
        column, row = math.floor(x / size), math.floor(y / size)
        reached = []
        nearest = (math.inf, None)
        for near_column in (column - 1, column, column + 1):
            for near_row in (row - 1, row, row + 1):
                for name in buckets.get((near_column, near_row), ()):
                    group_x, group_y = centres[name]
                    distance = math.hypot(group_x - x, group_y - y)
                    if distance > size:
                        continue
                    segment = (min(x, group_x), min(y, group_y), max(x, group_x), max(y, group_y))
                    if any(box[0] < segment[2] and box[2] > segment[0] and box[1] < segment[3] and box[3] > segment[1]
                           and crosses(x, y, group_x, group_y, box) for box in macros):
                        continue
                    reached.append(name)
                    nearest = min(nearest, (distance, name))
        if not reached:
            uncovered.append(component)
            continue
        if len(reached) == 1:
            sole[reached[0]] += 1
        if nearest[0] > worst[0]:
            worst = (nearest[0], component["name"], nearest[1])

    print(f"spare groups: {len(groups)}, {sum(len(cells) for cells in groups.values())} cells, "
          f"{spare_area:.1f} um2" + (f" (dropped {', '.join(arguments.drop)})" if arguments.drop else ""))
    print(f"cells checked: {checked}")
    if worst[1] is not None:
        print(f"worst distance: {worst[0]:.1f} um, {worst[1]} to {worst[2]}")
    ranked = sorted(sole.items(), key=lambda item: (-item[1], item[0]))
    print("groups that alone reach the most cells: " + ", ".join(f"{name} {count}" for name, count in ranked[:5]))
    if arguments.groups:
        for name in sorted(groups):
            x, y = centres[name]
            print(f"  {name} at ({x:.1f}, {y:.1f}): {len(groups[name])} cells, alone reaches {sole.get(name, 0)}")
    print(f"cells out of reach: {len(uncovered)}")
    for component in uncovered:
        x, y = centre(component["box"])
        print(f"  {component['name']} {component['master']} at ({x:.1f}, {y:.1f})")
    return 1 if uncovered else 0


if __name__ == "__main__":
    sys.exit(main())
