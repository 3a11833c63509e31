#!/usr/bin/env python3
"""Capacitance of a Metal2 wire with and without grounded fill beside it, from a 2D finite-difference field solution."""

import argparse

import numpy as np

# Stack of the kit's typical interconnect description, in um above the substrate
METAL1 = (1.48, 1.90)
METAL2 = (2.40, 2.89)
METAL3 = (3.43, 3.92)
PERMITTIVITY = 4.1 * 8.854e-3  # fF/um

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--step", type=float, default=0.01, help="grid step in um")
parser.add_argument("--width", type=float, default=0.2, help="wire width in um")
parser.add_argument("--fill-width", type=float, default=5.0, help="width of each fill piece in um")
arguments = parser.parse_args()

step = arguments.step
span = 2 * (arguments.fill_width + 1.0 + 3.0)
height = 8.0
columns = int(round(span / step)) + 1
rows = int(round(height / step)) + 1
x = (np.arange(columns) - columns // 2) * step
y = np.arange(rows) * step


def band(low, high, values):
    return (values >= low - 1e-9) & (values <= high + 1e-9)


def capacitance(spaces, planes):
    """Wire at 1 V, fill and planes at 0 V, substrate at 0 V, open sides and top."""
    fixed = np.zeros((rows, columns), dtype=bool)
    voltage = np.zeros((rows, columns))
    fixed[0, :] = True

    in_metal2 = band(*METAL2, y)[:, None]
    half = arguments.width / 2
    wire = in_metal2 & band(-half, half, x)[None, :]
    for space in spaces:
        inner = half + space
        side = band(inner, inner + arguments.fill_width, np.abs(x))[None, :]
        fixed |= in_metal2 & side
    if planes:
        fixed |= band(*METAL1, y)[:, None] & np.ones((1, columns), dtype=bool)
        fixed |= band(*METAL3, y)[:, None] & np.ones((1, columns), dtype=bool)
    fixed |= wire
    voltage[wire] = 1.0

    # Red-black over-relaxation, with mirrored edges on the sides and the top
    parity = (np.add.outer(np.arange(rows), np.arange(columns)) % 2).astype(bool)
    omega = 1.97
    for iteration in range(20000):
        largest = 0.0
        for colour in (parity, ~parity):
            padded = np.pad(voltage, 1, mode="edge")
            average = 0.25 * (padded[:-2, 1:-1] + padded[2:, 1:-1] + padded[1:-1, :-2] + padded[1:-1, 2:])
            change = np.where(colour & ~fixed, omega * (average - voltage), 0.0)
            voltage += change
            largest = max(largest, np.abs(change).max())
        if largest < 1e-7:
            break

    # Charge on the wire from the field energy, C = eps * integral of |grad V|^2
    gradient_y, gradient_x = np.gradient(voltage, step)
    return PERMITTIVITY * np.sum(gradient_x ** 2 + gradient_y ** 2) * step * step


spaces = [0.42, 0.6, 1.0]
print(f"Metal2 wire {arguments.width} um wide, fill {arguments.fill_width} um wide on both sides, grid {step} um")
print(f"{'surroundings':26s} {'alone':>8s} " + " ".join(f"{'fill ' + str(s):>10s}" for s in spaces))
for planes in (False, True):
    alone = capacitance([], planes)
    added = [capacitance([space], planes) - alone for space in spaces]
    label = "Metal1 and Metal3 planes" if planes else "no metal above or below"
    print(f"{label:26s} {alone:8.3f} " + " ".join(f"{value:+10.3f}" for value in added) + "  fF/um")
