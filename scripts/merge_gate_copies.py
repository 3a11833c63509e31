#!/usr/bin/env python3
"""Folds the region copies of clock gates back into their originals, for the equivalence proof.

The region clock trees copy a clock gate for the registers that lie in a second region, as NAME_REGION beside NAME.
This script proves, on the netlist's structure, that each copy computes what its original computes, and then writes
the netlist with the copy removed and its output net driven by the original's output, so that the equivalence proof
against the RTL sees one gate for each enable, as the RTL has.

A copy is folded only if all of these hold, and the script fails otherwise:
- an instance NAME exists beside NAME_REGION, with the same master, and the master is a clock gate;
- every input pin but the clock comes in both from the same net through buffers and inverters alone, with the same
  number of inverters modulo two (the enable and the test enable, which repair may have buffered apart);
- both clock pins trace back through buffers and inverters alone to the same top-level input, with the same number
  of inverters modulo two;
- the copy's output net has no other driver.
Buffers and inverters on the clock path change only timing, so two gates whose clocks are equal functions of one
input and whose other inputs share nets give equal outputs; the folded netlist is therefore equivalent to the given
one, and a proof of the folded one against the RTL holds for the given one.

Pin directions come from the Liberty files given, so that every driver of every net is known.

Usage: merge_gate_copies.py NETLIST OUTPUT --lib LIB... [--regions north south_west south_east] [--report FILE]
"""

import argparse
import re
import sys

CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK"), "sg13g2_lgcp_1": ("CLK", "GCLK")}
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)


class NetlistError(Exception):
    pass


def norm(name):
    """A net or instance name without the escape and the trailing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def read_netlist(text):
    """Instances of the top module: name -> (master, {pin: net}, span in the text)."""
    modules = re.findall(r"^module\b", text, re.M)
    if len(modules) != 1:
        raise NetlistError(f"expected one module, found {len(modules)}")
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), norm(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: norm(net) for pin, net in PIN.findall(body)}
        if not pins:
            raise NetlistError(f"instance {name} has no pins that this script reads")
        if name in instances:
            raise NetlistError(f"instance {name} appears twice")
        instances[name] = (master, pins, match.span())
    return instances


def read_directions(paths):
    """Master -> set of output pins, from Liberty files."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        cells = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
        if not cells:
            raise NetlistError(f"no cell in {path}")
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = outputs.setdefault(cell.group(1), set())
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)",
                                   body, re.S):
                if pin.group(4) in ("output", "inout"):
                    pins.add(pin.group(2))
    return outputs


def drivers(instances, outputs):
    """Net -> (instance, master) for every output pin of every instance."""
    driven = {}
    for name, (master, pins, _) in instances.items():
        if master not in outputs:
            raise NetlistError(f"instance {name} is a {master}, which no Liberty file given holds")
        for pin in outputs[master] & pins.keys():
            if pins[pin] in driven:
                raise NetlistError(f"net {pins[pin]} has two drivers: {driven[pins[pin]][0]} and {name}")
            driven[pins[pin]] = (name, master)
    return driven


def trace_clock(net, instances, driven, ports):
    """The top-level input that a clock net comes from through buffers and inverters, and the inverters' count."""
    inversions, seen = 0, set()
    while net not in ports:
        if net in seen or net not in driven:
            raise NetlistError(f"clock net {net} does not come from a top-level input through buffers and inverters")
        seen.add(net)
        name, master = driven[net]
        if INVERTER.match(master):
            inversions += 1
        elif not BUFFER.match(master):
            raise NetlistError(f"clock net {net} is driven by {name} ({master}), neither a buffer nor an inverter")
        net = instances[name][1]["A"]
    return net, inversions % 2


def trace_buffers(net, instances, driven):
    """The first net behind buffers and inverters, and the inverters' count modulo two."""
    inversions, seen = 0, set()
    while net in driven:
        name, master = driven[net]
        if INVERTER.match(master):
            inversions += 1
        elif not BUFFER.match(master):
            break
        if net in seen:
            raise NetlistError(f"net {net} loops through buffers")
        seen.add(net)
        net = instances[name][1]["A"]
    return net, inversions % 2


def fold(text, regions, outputs):
    instances = read_netlist(text)
    ports = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M))
    driven = drivers(instances, outputs)
    pattern = re.compile(r"^(.*)_(" + "|".join(map(re.escape, regions)) + r")$")
    folds, rows = [], []
    for name, (master, pins, span) in sorted(instances.items()):
        match = pattern.match(name)
        if not match or master not in CLOCK_GATES:
            continue
        original = match.group(1)
        if original not in instances:
            raise NetlistError(f"copy {name} has no original {original}")
        omaster, opins, _ = instances[original]
        if omaster != master:
            raise NetlistError(f"copy {name} is a {master}, its original {original} a {omaster}")
        clock, gated = CLOCK_GATES[master]
        if set(pins) != set(opins):
            raise NetlistError(f"copy {name} and {original} connect different pins")
        for pin in sorted(pins):
            if pin in (clock, gated):
                continue
            here, there = trace_buffers(pins[pin], instances, driven), trace_buffers(opins[pin], instances, driven)
            if here != there:
                raise NetlistError(f"copy {name} has {pin} from {here[0]} ({here[1]} inversions mod 2), its "
                                   f"original from {there[0]} ({there[1]})")
        source, parity = trace_clock(pins[clock], instances, driven, ports)
        osource, oparity = trace_clock(opins[clock], instances, driven, ports)
        if (source, parity) != (osource, oparity):
            raise NetlistError(f"copy {name} is clocked from {source} ({parity} inversions mod 2), its original "
                               f"from {osource} ({oparity})")
        folds.append((span, pins[gated], opins[gated]))
        rows.append(f"{name}\t{original}\t{master}\t{source}\t{parity}\t{pins[gated]}\t{opins[gated]}")
    if not folds:
        raise NetlistError("no copy of a clock gate found")
    # Remove the copies from the end backwards, then drive each copy's output from its original's
    for span, _, _ in sorted(folds, reverse=True):
        text = text[:span[0]] + text[span[1]:]
    assigns = "".join(f" assign {escaped(copy)}= {escaped(original)};\n" for _, copy, original in folds)
    end = text.rfind("endmodule")
    return text[:end] + assigns + text[end:], rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--regions", nargs="+", default=["north", "south_west", "south_east"])
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            text, rows = fold(handle.read(), args.regions, read_directions(args.lib))
    except NetlistError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    report = "copy\toriginal\tmaster\tclock\tinversions\tcopy_output\toriginal_output\n" + "\n".join(rows) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report)
    print(f"{len(rows)} clock-gate copies folded into their originals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
