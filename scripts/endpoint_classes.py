"""Setup endpoints below a slack limit, from endpoint_slack.tcl's log, counted by unit and by class of path."""

import argparse
import re
from collections import defaultdict

# Classes of path, by start and end register names; the first that matches wins
CLASSES = [
    ("SRAM read capture", r"RM_IHPSG13_", r""),
    ("luma binning to the search", r"u_strip_buf", r"u_motion_search"),
    ("strip-buffer read and luma binning", r"u_strip_buf", r"u_strip_buf"),
    ("window select to the engines", r"u_motion_search\.(select|window|row|col)", r"g_engine|u_sad_engine"),
    ("best-candidate update", r"", r"u_best_update|best_"),
    ("SAD engines", r"g_engine|u_sad_engine", r"g_engine|u_sad_engine"),
    ("search control", r"u_motion_search", r"u_motion_search"),
    ("clock-gate enables", r"", r"_gate\b|_gate\.|u_cell/GATE|/GATE$"),
    ("strip-buffer writes to the AXI manager", r"u_strip_buf", r"u_axi_mgr"),
    ("AXI ports", r"^axi_|u_axi_mgr", r"^axi_|u_axi_mgr"),
    ("feedthrough", r"^ft_|u_ft_pipe", r"^ft_|u_ft_pipe"),
    ("pixel and stream ports", r"^(pix|rgb|ir)_", r"^(pix|rgb|ir)_"),
]


# Lines of endpoint_slack.tcl's own classes, each with its worst slack
CLASS_WORST_LINES = 10


def unit_of(name):
    """First level of the hierarchy, or the port's name."""
    match = re.match(r"\\?(u_[A-Za-z0-9_]+)", name)
    if match:
        return match.group(1)
    return "port " + name.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="endpoint_slack.tcl's log")
    args = parser.parse_args()

    endpoints = []
    reads = []
    worst = []
    reported = None
    with open(args.log) as log:
        for line in log:
            if line.startswith("endpoint "):
                fields = line.split()
                if len(fields) != 5:
                    raise SystemExit(f"endpoint_classes.py: unread line: {line.strip()}")
                endpoints.append((float(fields[1]), fields[2], fields[3]))
            elif line.startswith("endpoints below "):
                reported = int(line.split()[-1])
            elif line.startswith("sram_read "):
                reads.append(line.split()[1:3])
            elif line.startswith("class_worst "):
                slack, name = line.split(maxsplit=2)[1:]
                worst.append((name.strip(), slack))
    if reported is None or reported != len(endpoints):
        raise SystemExit(f"endpoint_classes.py: the log lists {len(endpoints)} endpoints and reports {reported}")
    if not reads:
        raise SystemExit("endpoint_classes.py: the log has no SRAM read slack")
    if len(worst) != CLASS_WORST_LINES:
        raise SystemExit(f"endpoint_classes.py: the log gives {len(worst)} worst slacks by class, "
                         f"not {CLASS_WORST_LINES}")

    by_class = defaultdict(list)
    by_unit = defaultdict(list)
    for slack, end, start in endpoints:
        name = next((label for label, from_pattern, to_pattern in CLASSES
                     if re.search(from_pattern, start) and re.search(to_pattern, end)), "other")
        by_class[name].append((slack, start, end))
        by_unit[unit_of(end)].append(slack)

    print(f"{'class':40s} {'endpoints':>9s} {'worst ns':>9s}  worst path")
    for name, paths in sorted(by_class.items(), key=lambda item: min(item[1])[0]):
        slack, start, end = min(paths)
        print(f"{name:40s} {len(paths):9d} {slack:9.3f}  {start} -> {end}")
    print()
    print(f"{'unit of the endpoint':40s} {'endpoints':>9s} {'worst ns':>9s}")
    for unit, slacks in sorted(by_unit.items(), key=lambda item: min(item[1])):
        print(f"{unit:40s} {len(slacks):9d} {min(slacks):9.3f}")
    print()
    print(f"{'SRAM':48s} {'read slack ns':>13s}")
    for name, slack in reads:
        print(f"{name:48s} {float(slack):13.3f}")
    print()
    print(f"{'class, whatever its slack':40s} {'worst ns':>9s}")
    for name, slack in worst:
        print(f"{name:40s} {slack:>9s}")


if __name__ == "__main__":
    main()
