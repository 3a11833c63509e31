#!/usr/bin/env python3
"""Derive the strip buffer's band-release mend as a change in metal alone on a netlist without it.

Usage: band_release_change.py NETLIST CHANGE

The on-block stream releases a band's line slots with release_mask, which is band_end and a decode of the band's
lines. The mend gates band_end with emit (the beat taken at the IR output) for the release alone. The script reads
the final netlist of a layout without the mend and finds:

- the release logic: every cell whose outputs reach only the D pins of the slot table's need_block registers;
- the nets that enter it and carry band_end or its complement, by simulation of their cones over random register
  values against band_end as the RTL defines it;
- a net that carries the complement of emit (or emit), by its full truth table over its eleven registers.

It writes CHANGE, one line a connection, for flow/spare_change.tcl: each net into the release logic with the
complement of band_end is replaced there by OR2(that net, not emit), and each with band_end by AND2(that net,
emit). Where a buffer drives that net, the gate goes ahead of the buffer instead, and the net's loads outside the
release logic move to the buffer's input. It exits 1 when a signal is not found or is ambiguous.
"""
import collections
import random
import re
import sys

OUTPUTS = {"Q", "Y", "X", "L_LO", "L_HI", "GCLK", "Q_N"}


def parse(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
        cells[name.lstrip("\\")] = (kind, pins)
    return cells


def is_output(kind, pin):
    if kind.startswith("RM_"):
        return "DOUT" in pin
    return pin in OUTPUTS


def is_register(kind):
    return kind.startswith("RM_") or "dfr" in kind or "slgcp" in kind or "tie" in kind


def function(kind, value):
    """Output of a combinational cell from its input values (integers used as bit vectors)."""
    base = kind.replace("sg13g2_", "").rsplit("_", 1)[0]
    a = value
    table = {
        "inv": lambda: ~a("A"),
        "buf": lambda: a("A"),
        "dlygate4sd1": lambda: a("A"),
        "dlygate4sd2": lambda: a("A"),
        "dlygate4sd3": lambda: a("A"),
        "nand2": lambda: ~(a("A") & a("B")),
        "nand2b": lambda: ~(~a("A_N") & a("B")),
        "nand3": lambda: ~(a("A") & a("B") & a("C")),
        "nand3b": lambda: ~(~a("A_N") & a("B") & a("C")),
        "nand4": lambda: ~(a("A") & a("B") & a("C") & a("D")),
        "nor2": lambda: ~(a("A") | a("B")),
        "nor2b": lambda: ~(a("A") | ~a("B_N")),
        "nor3": lambda: ~(a("A") | a("B") | a("C")),
        "nor4": lambda: ~(a("A") | a("B") | a("C") | a("D")),
        "and2": lambda: a("A") & a("B"),
        "and3": lambda: a("A") & a("B") & a("C"),
        "and4": lambda: a("A") & a("B") & a("C") & a("D"),
        "or2": lambda: a("A") | a("B"),
        "or3": lambda: a("A") | a("B") | a("C"),
        "or4": lambda: a("A") | a("B") | a("C") | a("D"),
        "xor2": lambda: a("A") ^ a("B"),
        "xnor2": lambda: ~(a("A") ^ a("B")),
        "a21oi": lambda: ~((a("A1") & a("A2")) | a("B1")),
        "a21o": lambda: (a("A1") & a("A2")) | a("B1"),
        "o21ai": lambda: ~((a("A1") | a("A2")) & a("B1")),
        "a22oi": lambda: ~((a("A1") & a("A2")) | (a("B1") & a("B2"))),
        "a221oi": lambda: ~((a("A1") & a("A2")) | (a("B1") & a("B2")) | a("C1")),
        "mux2": lambda: (a("A0") & ~a("S")) | (a("A1") & a("S")),
    }
    if base not in table:
        raise KeyError(f"no function for {kind}")
    return table[base]()


class Netlist:
    def __init__(self, path):
        self.cells = parse(path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if is_output(kind, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.support_memo = {}

    def register_of(self, net):
        """Name of the register (without the synthesis suffix) that drives net, or None."""
        if net not in self.driver:
            return None
        name, _ = self.driver[net]
        kind, _ = self.cells[name]
        if not is_register(kind):
            return None
        return name.split("$")[0]

    def support(self, net):
        """Registers, tie cells and undriven nets that the net's combinational cone starts from."""
        if net in self.support_memo:
            return self.support_memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.support_memo:
                continue
            driver = self.driver.get(current)
            if driver is None or is_register(self.cells[driver[0]][0]):
                self.support_memo[current] = frozenset([current])
                continue
            kind, pins = self.cells[driver[0]]
            inputs = [n for p, n in pins.items() if not is_output(kind, p) and n]
            if expanded:
                result = frozenset()
                for n in inputs:
                    result |= self.support_memo[n]
                self.support_memo[current] = result
            else:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in self.support_memo)
        return self.support_memo[net]

    def evaluate(self, net, values, memo):
        """Value of net, where values maps each support net to an integer bit vector."""
        order = [net]
        stack = [net]
        while stack:
            current = stack.pop()
            if current in memo or current in values:
                continue
            kind, pins = self.cells[self.driver[current][0]]
            for p, n in pins.items():
                if not is_output(kind, p) and n not in memo and n not in values:
                    stack.append(n)
                    order.append(n)
        for current in reversed(order):
            if current in memo or current in values:
                continue
            kind, pins = self.cells[self.driver[current][0]]
            memo[current] = function(kind, lambda p: values[pins[p]] if pins[p] in values else memo[pins[p]])
        return values[net] if net in values else memo[net]


def bits(values, register, width, vector):
    return sum(((values.get(f"{register}[{i}]", 0) >> vector) & 1) << i for i in range(width))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist = Netlist(sys.argv[1])
    cells = netlist.cells
    prefix = "u_strip_buf.u_on_blocks."

    # Release logic: nets whose every path ends at a need_block D pin
    targets = {name for name in cells if re.match(r"u_strip_buf\.need_block\[\d+\]\$", name)}
    if len(targets) != 16:
        sys.exit(f"FAIL: {len(targets)} need_block registers found, 16 expected")
    release_only = {}

    def only(net):
        if net in release_only:
            return release_only[net]
        release_only[net] = False
        loads = netlist.loads.get(net, [])
        result = bool(loads)
        for name, pin in loads:
            kind, pins = cells[name]
            if name in targets and pin == "D":
                continue
            if is_register(kind) or "antenna" in kind:
                if "antenna" in kind:
                    continue
                result = False
                break
            outputs = [n for p, n in pins.items() if is_output(kind, p)]
            if not outputs or not all(only(n) for n in outputs):
                result = False
                break
        release_only[net] = result
        return result

    region = set()
    stack = [cells[t][1]["D"] for t in targets]
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in region or driver[0] in targets:
            continue
        kind, pins = cells[driver[0]]
        if is_register(kind) or not only(net):
            continue
        region.add(driver[0])
        stack.extend(n for p, n in pins.items() if not is_output(kind, p))
    entering = collections.defaultdict(list)
    for name in region:
        kind, pins = cells[name]
        for pin, net in pins.items():
            if is_output(kind, pin) or not net:
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] not in region:
                entering[net].append((name, pin))

    # band_end = last_row & half & (pair == 7) & (block == last_block), last_row = row == (short_band ? 3 : 7),
    # short_band = (rows_left == 4); vectors drawn at random, half of them with band_end forced true
    registers = {"row": 3, "half": 0, "pair": 3, "block": 6, "last_block": 6, "rows_left": 11}
    vectors = 2048
    rng = random.Random(1)
    values = collections.defaultdict(int)
    reference = 0
    for vector in range(vectors):
        draw = {name: rng.getrandbits(max(width, 1)) for name, width in registers.items()}
        if rng.random() < 0.25:
            draw["rows_left"] = 4
        if vector % 2:
            draw["half"] = 1
            draw["pair"] = 7
            draw["block"] = draw["last_block"]
            draw["row"] = 3 if draw["rows_left"] == 4 else 7
        short = draw["rows_left"] == 4
        band_end = (draw["row"] == (3 if short else 7)) and draw["half"] == 1 and draw["pair"] == 7 \
            and draw["block"] == draw["last_block"]
        reference |= int(band_end) << vector
        for name, width in registers.items():
            for i in range(max(width, 1)):
                key = prefix + name + (f"[{i}]" if width else "")
                values[key] |= ((draw[name] >> i) & 1) << vector
    mask = (1 << vectors) - 1

    def register_values(support):
        result = {}
        for net in support:
            register = netlist.register_of(net)
            if register is None or register not in values:
                return None
            result[net] = values[register]
        return result

    # Every net into the release logic that reads the pair counter must carry band_end or its complement, or the
    # change would leave a path of band_end into the release ungated
    band_nets = {}
    for net in sorted(entering):
        support = netlist.support(net)
        if not any(netlist.register_of(n) == prefix + "pair[0]" for n in support):
            continue
        inputs = register_values(support)
        value = None if inputs is None else netlist.evaluate(net, inputs, {}) & mask
        if value == reference:
            band_nets[net] = "band_end"
        elif value == (~reference & mask):
            band_nets[net] = "not_band_end"
        else:
            sys.exit(f"FAIL: {net} enters the release logic and reads the pair counter, but is not band_end")
    if not band_nets:
        sys.exit("FAIL: no net into the release logic carries band_end or its complement")

    # emit = active & pair_ready & ob_ready, pair_ready = (needed(pair) & ~word_valid) == 0 (the ring reads one word
    # a pair), ob_ready = (queue_count != 0) & the IR skid buffer's in_ready
    emit_registers = [prefix + "active"] + [f"{prefix}pair[{i}]" for i in range(3)] + \
        [f"{prefix}u_ring.word_valid[{i}]" for i in range(3)] + \
        [f"u_ir_diff.queue_count[{i}]" for i in range(3)] + ["u_ir_diff.u_ir_skid.in_ready"]
    count = 1 << len(emit_registers)
    emit_values = {r: sum(1 << k for k in range(count) if (k >> i) & 1) for i, r in enumerate(emit_registers)}
    emit_reference = 0
    for k in range(count):
        bit = {r: (k >> i) & 1 for i, r in enumerate(emit_registers)}
        pair = sum(bit[f"{prefix}pair[{i}]"] << i for i in range(3))
        word_valid = sum(bit[f"{prefix}u_ring.word_valid[{i}]"] << i for i in range(3))
        queue = sum(bit[f"u_ir_diff.queue_count[{i}]"] << i for i in range(3))
        needed = 1 if pair in (0, 1) else 2 if pair in (2, 3, 4) else 4
        if bit[prefix + "active"] and (needed & ~word_valid) == 0 and queue and bit["u_ir_diff.u_ir_skid.in_ready"]:
            emit_reference |= 1 << k
    emit_mask = (1 << count) - 1
    emit_nets = {"emit": [], "not_emit": []}
    for net in netlist.driver:
        support = netlist.support(net)
        if not 0 < len(support) <= len(emit_registers):
            continue
        names = [netlist.register_of(n) for n in support]
        if None in names or not set(names) <= set(emit_registers) or len(set(names)) != len(emit_registers):
            continue
        value = netlist.evaluate(net, {n: emit_values[netlist.register_of(n)] for n in support}, {}) & emit_mask
        if value == emit_reference:
            emit_nets["emit"].append(net)
        elif value == (~emit_reference & emit_mask):
            emit_nets["not_emit"].append(net)

    def fanout(net):
        return sum(1 for name, pin in netlist.loads.get(net, []) if "antenna" not in cells[name][0])

    lines = ["# Generated by scripts/band_release_change.py from " + sys.argv[1]]
    for polarity, cell, gate_polarity, new_net in (("not_band_end", "or2", "not_emit", "mend_release_n"),
                                                   ("band_end", "and2", "emit", "mend_release")):
        nets = [n for n, p in band_nets.items() if p == polarity]
        if not nets:
            continue
        if len(nets) > 1:
            sys.exit(f"FAIL: {len(nets)} nets into the release logic carry {polarity}: {', '.join(nets)}")
        gates = sorted((fanout(n), n) for n in emit_nets[gate_polarity] if fanout(n) < 8)
        if not gates:
            sys.exit(f"FAIL: no net with {gate_polarity} has room for one more load")
        net = nets[0]
        driver, _ = netlist.driver[net]
        kind, pins = cells[driver]
        if re.match(r"sg13g2_buf_\d+$", kind):
            # A repair buffer drives the net, often over a long wire: the gate goes ahead of the buffer, so that the
            # buffer still drives the wire, and the net's loads outside the release logic move to the buffer's input
            source = pins["A"]
            lines.append(f"cell\t{cell}\tA\t{source}\t{new_net}")
            lines.append(f"cell\t{cell}\tB\t{gates[0][1]}\t{new_net}")
            lines.append(f"move\t{driver}\tA\t{source}\t{new_net}")
            outside = sorted(set(netlist.loads[net]) - set(entering[net]))
            for name, pin in outside:
                if "antenna" not in cells[name][0]:
                    lines.append(f"move\t{name}\t{pin}\t{net}\t{source}")
            print(f"{polarity}: {net}, driven by {driver} ({kind}) from {source}; the gate goes ahead of the buffer, "
                  f"{len(entering[net])} pins of the release logic stay on the buffer and {len(outside)} other pins "
                  f"move to {source}")
        else:
            lines.append(f"cell\t{cell}\tA\t{net}\t{new_net}")
            lines.append(f"cell\t{cell}\tB\t{gates[0][1]}\t{new_net}")
            for name, pin in sorted(entering[net]):
                lines.append(f"move\t{name}\t{pin}\t{net}\t{new_net}")
            print(f"{polarity}: {net}, {len(entering[net])} pins of the release logic move to the gate")
        print(f"{gate_polarity}: {gates[0][1]} ({gates[0][0]} loads); {len(emit_nets[gate_polarity])} such nets")
    print(f"release logic: {len(region)} cells, {len(entering)} nets entering it")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
