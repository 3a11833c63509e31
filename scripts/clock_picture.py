#!/usr/bin/env python3
"""Picture of a clock's registers coloured by arrival, over the die and the macros, with the clock tree's cells.

Usage: clock_picture.py DEF ARRIVALS_TSV OUTPUT_PNG [--tree CLOCK_TREE_TSV] [--lef-dir DIR] [--title TEXT]

ARRIVALS_TSV and CLOCK_TREE_TSV are written by flow/clock_arrivals.tcl (ARRIVALS_TSV, CLOCK_TREE_TSV): a register a line
(instance, x um, y um, arrival ns, region, gate) and a tree cell a line (instance, x um, y um, kind, driver). The
macros are the DEF's components of masters RM_IHPSG13_*, sized by their LEFs. The PNG is an indexed-colour image
written with zlib alone, about 1000 px wide, with a colour scale in ns whose ends are the earliest and latest arrival.
"""

import argparse
import glob
import os
import re
import sys
import zlib
import struct

import numpy as np

WIDTH = 1000
PLOT_WIDTH = 800
MARGIN = 12
TOP = 30

# 5x7 font, rows top to bottom, "#" for ink
FONT_ROWS = {
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "####.|....#|....#|.###.|....#|....#|####.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    "-": ".....|.....|.....|.###.|.....|.....|.....",
    ":": ".....|.##..|.##..|.....|.##..|.##..|.....",
    "/": "....#|....#|...#.|..#..|.#...|#....|#....",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    "_": ".....|.....|.....|.....|.....|.....|#####",
    ",": ".....|.....|.....|.....|.##..|..#..|.#...",
    "=": ".....|.....|#####|.....|#####|.....|.....",
    " ": ".....|.....|.....|.....|.....|.....|.....",
    "A": ".###.|#...#|#...#|#####|#...#|#...#|#...#",
    "B": "####.|#...#|#...#|####.|#...#|#...#|####.",
    "C": ".###.|#...#|#....|#....|#....|#...#|.###.",
    "D": "####.|#...#|#...#|#...#|#...#|#...#|####.",
    "E": "#####|#....|#....|####.|#....|#....|#####",
    "F": "#####|#....|#....|####.|#....|#....|#....",
    "G": ".###.|#...#|#....|#.###|#...#|#...#|.####",
    "H": "#...#|#...#|#...#|#####|#...#|#...#|#...#",
    "I": ".###.|..#..|..#..|..#..|..#..|..#..|.###.",
    "J": "..###|...#.|...#.|...#.|...#.|#..#.|.##..",
    "K": "#...#|#..#.|#.#..|##...|#.#..|#..#.|#...#",
    "L": "#....|#....|#....|#....|#....|#....|#####",
    "M": "#...#|##.##|#.#.#|#.#.#|#...#|#...#|#...#",
    "N": "#...#|#...#|##..#|#.#.#|#..##|#...#|#...#",
    "O": ".###.|#...#|#...#|#...#|#...#|#...#|.###.",
    "P": "####.|#...#|#...#|####.|#....|#....|#....",
    "Q": ".###.|#...#|#...#|#...#|#.#.#|#..#.|.##.#",
    "R": "####.|#...#|#...#|####.|#.#..|#..#.|#...#",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "T": "#####|..#..|..#..|..#..|..#..|..#..|..#..",
    "U": "#...#|#...#|#...#|#...#|#...#|#...#|.###.",
    "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..",
    "W": "#...#|#...#|#...#|#.#.#|#.#.#|#.#.#|.#.#.",
    "X": "#...#|#...#|.#.#.|..#..|.#.#.|#...#|#...#",
    "Y": "#...#|#...#|.#.#.|..#..|..#..|..#..|..#..",
    "Z": "#####|....#|...#.|..#..|.#...|#....|#####",
}
FONT = {char: np.array([[c == "#" for c in row] for row in rows.split("|")]) for char, rows in FONT_ROWS.items()}

# Palette indices; the colour scale takes the rest
BACKGROUND, DIE, MACRO_FILL, MACRO_EDGE, TREE_LINE, BUFFER, GATE, TEXT = range(8)
FIXED_COLOURS = [(18, 18, 24), (235, 235, 235), (48, 48, 60), (150, 150, 170), (85, 85, 100), (255, 255, 255),
                 (255, 60, 200), (235, 235, 235)]
SCALE_START = len(FIXED_COLOURS)
SCALE_STEPS = 256 - SCALE_START

# Colour scale anchors (a viridis-like ramp: early dark blue, late bright yellow)
ANCHORS = [(0.0, (48, 18, 120)), (0.25, (40, 90, 170)), (0.5, (30, 150, 140)), (0.75, (120, 200, 70)),
           (1.0, (253, 231, 37))]


def scale_colour(fraction):
    for (f0, c0), (f1, c1) in zip(ANCHORS, ANCHORS[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(round(a + (b - a) * t)) for a, b in zip(c0, c1))
    return ANCHORS[-1][1]


def read_def(path):
    """Die box and macro placements (master, x, y, orientation) in um, read up to the end of COMPONENTS."""
    die = None
    units = None
    macros = []
    placement = re.compile(r"^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "RM_IHPSG13_" in line:
                match = placement.match(line)
                if not match:
                    sys.exit(f"{path}: cannot read the placement of macro line: {line.strip()}")
                name, master, x, y, orient = match.groups()
                macros.append((name, master, int(x), int(y), orient))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    if len(die) != 4:
        # A DIEAREA polygon: its bounding box
        die = [min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2])]
    die = [value / units for value in die]
    macros = [(name, master, x / units, y / units, orient) for name, master, x, y, orient in macros]
    return die, macros


def macro_sizes(lef_dir, masters):
    sizes = {}
    for master in masters:
        path = os.path.join(lef_dir, master + ".lef")
        if not os.path.exists(path):
            sys.exit(f"no LEF for macro master {master} in {lef_dir}")
        with open(path) as lef:
            text = lef.read()
        match = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
        if not match:
            sys.exit(f"{path}: no SIZE for {master}")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def draw_text(image, x, y, text, colour=TEXT, scale=1):
    for char in text.upper():
        glyph = FONT.get(char)
        if glyph is None:
            raise ValueError(f"no glyph for {char!r}")
        big = np.kron(glyph, np.ones((scale, scale), dtype=bool))
        h, w = big.shape
        region = image[y:y + h, x:x + w]
        region[big[:region.shape[0], :region.shape[1]]] = colour
        x += 6 * scale
    return x


def text_width(text, scale=1):
    return 6 * scale * len(text) - scale


def draw_line(image, x0, y0, x1, y1, colour):
    count = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
    xs = np.rint(np.linspace(x0, x1, count)).astype(int)
    ys = np.rint(np.linspace(y0, y1, count)).astype(int)
    keep = (xs >= 0) & (xs < image.shape[1]) & (ys >= 0) & (ys < image.shape[0])
    image[ys[keep], xs[keep]] = colour


def draw_rect(image, x0, y0, x1, y1, edge, fill=None):
    x0, x1 = sorted((int(round(x0)), int(round(x1))))
    y0, y1 = sorted((int(round(y0)), int(round(y1))))
    if fill is not None:
        image[y0:y1 + 1, x0:x1 + 1] = fill
    image[y0, x0:x1 + 1] = edge
    image[y1, x0:x1 + 1] = edge
    image[y0:y1 + 1, x0] = edge
    image[y0:y1 + 1, x1] = edge


def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def write_png(path, image, palette, texts):
    height, width = image.shape
    raw = np.zeros((height, width + 1), dtype=np.uint8)
    raw[:, 1:] = image
    data = b"\x89PNG\r\n\x1a\n"
    data += png_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += png_chunk(b"PLTE", bytes(value for colour in palette for value in colour))
    for key, value in texts.items():
        data += png_chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1", "replace"))
    data += png_chunk(b"IDAT", zlib.compress(raw.tobytes(), 9))
    data += png_chunk(b"IEND", b"")
    with open(path, "wb") as out:
        out.write(data)
    return len(data)


def nice_ticks(low, high, count=5):
    span = high - low
    if span <= 0:
        return []
    raw = span / count
    magnitude = 10 ** np.floor(np.log10(raw))
    step = min((m * magnitude for m in (1, 2, 5, 10) if m * magnitude >= raw), default=raw)
    first = np.ceil(low / step) * step
    ticks = []
    value = first
    while value < high - 1e-9:
        ticks.append(round(value, 6))
        value += step
    return ticks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("arrivals")
    parser.add_argument("output")
    parser.add_argument("--tree", help="CLOCK_TREE_TSV of flow/clock_arrivals.tcl: the tree's cells and their drivers")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
    parser.add_argument("--title", default="CLK ARRIVAL AT REGISTERS")
    arguments = parser.parse_args()

    die, macros = read_def(arguments.def_file)
    sizes = macro_sizes(arguments.lef_dir, sorted({master for _, master, _, _, _ in macros}))

    registers = []
    with open(arguments.arrivals) as arrivals:
        for number, line in enumerate(arrivals, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{arguments.arrivals}:{number}: {len(fields)} fields where there are 6")
            registers.append((float(fields[1]), float(fields[2]), float(fields[3])))
    if not registers:
        sys.exit(f"{arguments.arrivals}: no registers")
    registers = np.array(registers)
    earliest, latest = registers[:, 2].min(), registers[:, 2].max()
    if not latest > earliest:
        sys.exit(f"{arguments.arrivals}: all arrivals equal ({earliest} ns), no scale to draw")

    tree = []
    if arguments.tree:
        with open(arguments.tree) as tree_file:
            for number, line in enumerate(tree_file, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    sys.exit(f"{arguments.tree}:{number}: {len(fields)} fields where there are 5")
                tree.append((fields[0], float(fields[1]), float(fields[2]), fields[3], fields[4]))

    die_x0, die_y0, die_x1, die_y1 = die
    scale = (PLOT_WIDTH - 2 * MARGIN) / (die_x1 - die_x0)
    plot_height = int(round((die_y1 - die_y0) * scale))
    height = TOP + plot_height + 2 * MARGIN + 14

    def to_pixel(x, y):
        return MARGIN + (x - die_x0) * scale, TOP + MARGIN + (die_y1 - y) * scale

    image = np.full((height, WIDTH), BACKGROUND, dtype=np.uint8)
    palette = list(FIXED_COLOURS) + [scale_colour(i / (SCALE_STEPS - 1)) for i in range(SCALE_STEPS)]

    # Macros
    for name, master, x, y, orient in macros:
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        px0, py0 = to_pixel(x, y)
        px1, py1 = to_pixel(x + width, y + tall)
        draw_rect(image, px0, py0, px1, py1, MACRO_EDGE, MACRO_FILL)

    # Tree: a line from each cell to its driver, then the registers, late ones last, then the tree's cells
    places = {name: (x, y) for name, x, y, _, _ in tree}
    for name, x, y, kind, driver in tree:
        if driver in places:
            draw_line(image, *to_pixel(*places[driver]), *to_pixel(x, y), TREE_LINE)
    order = np.argsort(registers[:, 2])
    for x, y, arrival in registers[order]:
        px, py = (int(round(v)) for v in to_pixel(x, y))
        level = SCALE_START + int(round((arrival - earliest) / (latest - earliest) * (SCALE_STEPS - 1)))
        image[py - 1:py + 2, px - 1:px + 2] = level
    for name, x, y, kind, driver in tree:
        px, py = (int(round(v)) for v in to_pixel(x, y))
        if kind == "gate":
            draw_rect(image, px - 2, py - 2, px + 2, py + 2, GATE)
        else:
            image[py:py + 2, px:px + 2] = BUFFER

    # Die outline
    px0, py0 = to_pixel(die_x0, die_y0)
    px1, py1 = to_pixel(die_x1, die_y1)
    draw_rect(image, px0, py0, px1, py1, DIE)

    # Title and footer
    draw_text(image, MARGIN, 8, arguments.title, scale=2)
    draw_text(image, MARGIN, height - 12, "DIE %.0f X %.0f UM, %d REGISTERS" % (die_x1 - die_x0, die_y1 - die_y0,
                                                                               len(registers)))

    # Colour scale: late at the top
    bar_x0, bar_x1 = PLOT_WIDTH + 20, PLOT_WIDTH + 44
    bar_y0, bar_y1 = TOP + MARGIN + 40, TOP + MARGIN + plot_height - 150
    draw_text(image, bar_x0, TOP + MARGIN, "ARRIVAL NS")
    for row in range(bar_y0, bar_y1 + 1):
        fraction = (bar_y1 - row) / (bar_y1 - bar_y0)
        image[row, bar_x0:bar_x1] = SCALE_START + int(round(fraction * (SCALE_STEPS - 1)))
    draw_rect(image, bar_x0 - 1, bar_y0 - 1, bar_x1, bar_y1 + 1, TEXT)

    def value_row(value):
        return bar_y1 - (value - earliest) / (latest - earliest) * (bar_y1 - bar_y0)

    for value in nice_ticks(earliest, latest):
        row = int(round(value_row(value)))
        if abs(row - bar_y0) < 14 or abs(row - bar_y1) < 14:
            continue
        image[row, bar_x1:bar_x1 + 4] = TEXT
        draw_text(image, bar_x1 + 7, row - 3, "%.2f" % value)
    for label, value in (("MAX", latest), ("MIN", earliest)):
        row = int(round(value_row(value)))
        image[row, bar_x1:bar_x1 + 4] = TEXT
        draw_text(image, bar_x1 + 7, row - 3, "%.3f" % value)
        draw_text(image, bar_x1 + 7 + text_width("%.3f " % value), row - 3, label)
    draw_text(image, bar_x0, bar_y1 + 12, "SPREAD %.3f NS" % (latest - earliest))

    # Key
    key_y = bar_y1 + 40
    draw_rect(image, bar_x0, key_y, bar_x0 + 14, key_y + 8, MACRO_EDGE, MACRO_FILL)
    draw_text(image, bar_x0 + 20, key_y + 1, "SRAM MACRO")
    if tree:
        key_y += 16
        draw_line(image, bar_x0, key_y + 4, bar_x0 + 14, key_y + 4, TREE_LINE)
        image[key_y + 3:key_y + 5, bar_x0 + 13:bar_x0 + 15] = BUFFER
        draw_text(image, bar_x0 + 20, key_y + 1, "TREE BUFFER")
        key_y += 16
        draw_rect(image, bar_x0 + 5, key_y + 2, bar_x0 + 9, key_y + 6, GATE)
        draw_text(image, bar_x0 + 20, key_y + 1, "CLOCK GATE")
    key_y += 16
    image[key_y + 3:key_y + 6, bar_x0 + 6:bar_x0 + 9] = SCALE_START + SCALE_STEPS // 2
    draw_text(image, bar_x0 + 20, key_y + 1, "REGISTER")

    size = write_png(arguments.output, image, palette, {
        "Generator": "scripts/clock_picture.py (Oropesa-ISP), generated from %s and %s" % (
            os.path.basename(arguments.def_file), os.path.basename(arguments.arrivals)),
        "Title": arguments.title,
    })
    print("%s: %d x %d px, %d bytes, %d registers %.3f to %.3f ns, %d macros, %d tree cells" % (
        arguments.output, WIDTH, height, size, len(registers), earliest, latest, len(macros), len(tree)))


if __name__ == "__main__":
    main()
