#!/usr/bin/env python3
"""Compare the port timing of two Liberty models of the block: every arc's tables, pin by pin."""

import argparse
import re
import sys


def groups(text):
    """Yield (path, attributes) for every group, path being a tuple of 'kind(name)' strings."""
    tokens = re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^{};]*)\)\s*;', text)
    stack = [((), {})]
    for token in tokens:
        if token.group(1):
            path = stack[-1][0] + (f"{token.group(1)}({token.group(2).strip()})",)
            stack.append((path, {}))
        elif token.group(0) == "}":
            path, attributes = stack.pop()
            yield path, attributes
        elif token.group(3):
            stack[-1][1][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1][1][token.group(5)] = token.group(6)


def arcs(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    found = {}
    timing_keys = {}
    for group_path, attributes in groups(text):
        kinds = [part.split("(")[0] for part in group_path]
        if kinds and kinds[-1] == "timing":
            pin = next(part for part in reversed(group_path) if part.startswith("pin("))
            key = (pin, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", ""))
            timing_keys[group_path] = key
        elif "timing" in kinds and "values" in attributes:
            timing_path = group_path[:kinds.index("timing") + 1]
            table = group_path[-1].split("(")[0]
            values = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", attributes["values"])]
            found[(timing_path, table)] = values
    result = {}
    for (timing_path, table), values in found.items():
        result[timing_keys[timing_path] + (table,)] = values
    return result


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--limit", type=float, help="largest difference allowed, in the models' time unit; without it the "
                    "script only reports")
arguments = parser.parse_args()

first = arcs(arguments.first)
second = arcs(arguments.second)
if not first or not second:
    sys.exit("no timing arcs read")
only = set(first) ^ set(second)
for key in sorted(only)[:10]:
    print("only in one model:", key)
ranked = []
worst = (0.0, None)
for key in set(first) & set(second):
    if len(first[key]) != len(second[key]):
        only.add(key)
        print("table sizes differ:", key)
        continue
    difference = max(abs(a - b) for a, b in zip(first[key], second[key]))
    ranked.append((difference, key))
    if difference > worst[0]:
        worst = (difference, key)
for difference, key in sorted(ranked, reverse=True)[:4]:
    print(f"{difference:.4f}  {key[0]} from {key[1]}, {key[2]}, {key[4]}")
print(f"{len(set(first) & set(second))} tables compared, {len(only)} unmatched; largest difference {worst[0]:.4f}"
      + (f" at {worst[1]}" if worst[1] else ""))
if arguments.limit is not None:
    sys.exit(0 if not only and worst[0] <= arguments.limit else 1)
