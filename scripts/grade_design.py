"""Writes a copy of a design.json with one clock at another period, for a speed grade of the same sources."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="the design.json of the sources")
    parser.add_argument("output", type=Path, help="the grade's copy")
    parser.add_argument("--clock", required=True, help="clock port")
    parser.add_argument("--period", required=True, type=float, help="period and target in ns")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design.py: {len(clocks)} clocks on port {args.clock} in {args.design}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
