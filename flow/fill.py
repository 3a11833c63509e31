#!/usr/bin/env python3
"""Metal fill of the block's GDS on the kit's filler datatype, with a density report before and after."""

import argparse
import fnmatch
import multiprocessing
import resource
import sys
import time

import klayout.db as db

FILLER = 22
PIN = 2
NOFILL = 23
SLIT = 24
TRANS = (26, 0)

# Fill layers
# Each grid cell is (width, height, x pitch, y pitch) in um, and the grids are tried in turn. The gap is the least
# space between fill of different grids, and each keep-out layer is kept off by its space. Metal5 sits at the kit's
# least spacings because its routing between the macro rows leaves little room (see the integration notes, Fill).
# Activ and GatPoly need no fill once the rows hold decap cells. The report at the end gives their figures.
# Metal5 is also filled over the SRAMs, whose layout ends at Metal4, because the windows over the north macro row
# are otherwise short of the kit's 25% with only the supply straps there. A sparse grid of 3 um squares serves there,
# since the full grid over the macros took the layer over its 60% global limit.
LAYERS = {
    "Metal1": dict(layer=8, rows=True, min_width=1.0, gap=0.6,
                   cells=[(5.0, 3.18, 5.6, 3.78), (2.0, 3.18, 2.6, 3.78)],
                   keepout={(8, 0): 1.0, (8, 2): 1.0, TRANS: 1.0}),
    "Metal2": dict(layer=10, min_width=1.0, gap=0.6,
                   cells=[(5.0, 5.0, 5.6, 5.6), (2.0, 2.0, 2.6, 2.6), (1.2, 1.2, 1.8, 1.8)],
                   keepout={(10, 0): 0.6, (10, 2): 0.6, TRANS: 1.0}),
    "Metal3": dict(layer=30, min_width=1.0, gap=0.6,
                   cells=[(5.0, 5.0, 5.6, 5.6), (2.0, 2.0, 2.6, 2.6), (1.2, 1.2, 1.8, 1.8)],
                   keepout={(30, 0): 0.6, (30, 2): 0.6, TRANS: 1.0}),
    "Metal4": dict(layer=50, min_width=1.0, gap=0.6,
                   cells=[(5.0, 5.0, 5.6, 5.6), (2.0, 2.0, 2.6, 2.6), (1.2, 1.2, 1.8, 1.8)],
                   keepout={(50, 0): 0.6, (50, 2): 0.6, TRANS: 1.0}),
    "Metal5": dict(layer=67, min_width=1.0, gap=0.42, macro_cell=(3.0, 3.0, 5.42, 5.42),
                   cells=[(5.0, 5.0, 5.42, 5.42), (2.0, 2.0, 2.42, 2.42), (1.2, 1.2, 1.62, 1.62)],
                   keepout={(67, 0): 0.42, (67, 2): 0.42, TRANS: 1.0}),
    "TopMetal1": dict(layer=126, min_width=5.0, gap=3.0,
                      cells=[(10.0, 10.0, 13.0, 13.0), (6.0, 6.0, 9.0, 9.0)],
                      keepout={(126, 0): 3.0, (126, 2): 5.0, TRANS: 4.9}),
}

# Dense grids, for a layer named in --dense: Metal5's grids, with the pieces at the kit's least fill spacing
# (0.42 um) and no larger than the kit's greatest fill width (5 um). The wires keep the layer's own space to the
# fill, so the fill's coupling to them barely changes. The compact derivative needs it on Metal2: macros take 37% of
# its die against 29% in the block's larger outline, and its rows are denser, so the grids above bring Metal2 to
# 34.4% of the die alone, against the kit's global minimum of 35% (rule M2.j).
DENSE_CELLS = LAYERS["Metal5"]["cells"]
DENSE_GAP = LAYERS["Metal5"]["gap"]

# Layers and datatypes that the kit's density deck counts
DENSITY = {
    "Activ": ([(1, 0), (1, 20), (1, FILLER)], None),
    "GatPoly": ([(5, 0), (5, FILLER)], None),
    "Metal1": ([(8, 0), (8, FILLER)], (8, SLIT)),
    "Metal2": ([(10, 0), (10, FILLER)], (10, SLIT)),
    "Metal3": ([(30, 0), (30, FILLER)], (30, SLIT)),
    "Metal4": ([(50, 0), (50, FILLER)], (50, SLIT)),
    "Metal5": ([(67, 0), (67, FILLER)], (67, SLIT)),
    "TopMetal1": ([(126, 0), (126, FILLER)], (126, SLIT)),
    "TopMetal2": ([(134, 0), (134, FILLER)], (134, SLIT)),
}

WINDOW = 800.0
WINDOW_STEP = 400.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("input", help="GDS of the block")
parser.add_argument("output", help="filled GDS")
parser.add_argument("--layers", default="Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1",
                    help="comma-separated layers to fill, from " + ", ".join(LAYERS))
parser.add_argument("--top", help="top cell, if the GDS has several")
parser.add_argument("--macros", default="RM_IHPSG13_*", help="cell name pattern of the macros")
parser.add_argument("--macro-margin", type=float, default=2.0, help="keep-out round each macro, in um")
parser.add_argument("--edge-band", type=float, default=5.0, help="keep-out band along the die edge, in um")
parser.add_argument("--pin-margin", type=float, default=10.0, help="keep-out round each signal pin on the die edge, in um")
parser.add_argument("--threads", type=int, default=4, help="worker processes")
parser.add_argument("--dense", default="", help="comma-separated fill layers that take the dense grids")
arguments = parser.parse_args()

for name in arguments.layers.split(","):
    if name not in LAYERS:
        sys.exit(f"unknown fill layer {name}")
fill_names = arguments.layers.split(",")
for name in filter(None, arguments.dense.split(",")):
    if name not in fill_names or "macro_cell" in LAYERS[name]:
        sys.exit(f"--dense: {name} is not a fill layer with plain grids")
    LAYERS[name].update(cells=DENSE_CELLS, gap=DENSE_GAP)

start = time.time()
layout = db.Layout()
layout.read(arguments.input)
top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_index(number, datatype):
    return layout.find_layer(number, datatype)


# Die, macros and pins
die = top.bbox()
macros = [instance for instance in top.each_inst() if fnmatch.fnmatch(instance.cell.name, arguments.macros)]
if not macros:
    sys.exit(f"no instance of a cell named {arguments.macros} in {top.name}")
macro_keepout = db.Region([instance.bbox().enlarged(um(arguments.macro_margin)) for instance in macros])
inner_area = db.Region(die.enlarged(-um(arguments.edge_band)))
open_area = inner_area - macro_keepout

# Signal pins touch the die edge, and the supply pins inside it keep their own space in the layer table
die_edge = db.Region(die) - db.Region(die.enlarged(-1))
pins = {}
for name in fill_names:
    index = layer_index(LAYERS[name]["layer"], PIN)
    if index is not None:
        pins[name] = db.Region(top.shapes(index)).interacting(die_edge).sized(um(arguments.pin_margin))

# Fill on an already filled layer would double it
for name in fill_names:
    index = layer_index(LAYERS[name]["layer"], FILLER)
    if index is not None and not top.begin_shapes_rec(index).at_end():
        sys.exit(f"{arguments.input} already has {name} filler shapes")

# Row grid of the standard cells
boundary = layout.find_layer(189, 4)
row_bottoms = [instance.cell.bbox_per_layer(boundary).transformed(instance.trans).bottom
               for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_")]
row_origin = min(row_bottoms) if row_bottoms else die.bottom

# Tiles
# Tile edges fall on the density windows of the kit's deck, the stepped ones from the lower left and the last row
# and column that end on the die's upper and right edges, so each window is a sum of whole tiles.
def edges(low, high):
    size, step = um(WINDOW), um(WINDOW_STEP)
    starts = list(range(low, high - size + 1, step))
    if starts[-1] + size < high:
        starts.append(high - size)
    points = sorted(set(starts + [start + step for start in starts] + [start + size for start in starts]))
    return starts, [point for point in points if point <= high]


window_x, edges_x = edges(die.left, die.right)
window_y, edges_y = edges(die.bottom, die.top)
tiles = [db.Box(x0, y0, x1, y1)
         for x0, x1 in zip(edges_x, edges_x[1:]) for y0, y1 in zip(edges_y, edges_y[1:])]


def shapes(layers, box):
    region = db.Region()
    for number, datatype in layers:
        index = layer_index(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, box))
    return region


def density_area(name, box):
    layers, slit = DENSITY[name]
    region = shapes(layers, box)
    if slit:
        region -= shapes([slit], box)
    return (region & db.Region(box)).area()


def grid(cell, area, rows):
    width, height, pitch_x, pitch_y = (um(value) for value in cell)
    origin_y = row_origin + (pitch_y - height) // 2 if rows else die.bottom
    region = db.Region()
    x_first = area.left + (die.left - area.left) % pitch_x
    y_first = area.bottom + (origin_y - area.bottom) % pitch_y
    for x in range(x_first, area.right, pitch_x):
        for y in range(y_first, area.top, pitch_y):
            region.insert(db.Box(x, y, x + width, y + height))
    return region


def fill_tile(name, tile):
    """Fill shapes whose lower left corner lies in the tile, and the fill area within it.

    The free area is cut by each grid in turn, and every piece that is a rectangle of at least the least width is
    kept. A grid sees the pieces of the grids before it, so those are worked out over a ring of the neighbouring
    tiles wide enough to hold every piece that can come near this tile."""
    setting = LAYERS[name]
    reach = max(um(max(width, height)) for width, height, _, _ in setting["cells"]) + um(setting["gap"])
    rings = len(setting["cells"])
    largest_space = max(setting["keepout"].values())
    search = tile.enlarged(reach * (rings + 2) + um(largest_space))

    free = inner_area & db.Region(search)
    if free.is_empty():
        return name, tile, [], 0
    if name in pins:
        free -= pins[name]
    for layer, space in setting["keepout"].items():
        obstacles = shapes([layer], search)
        free -= obstacles.sized(um(space)) if space else obstacles
    free -= shapes([(setting["layer"], NOFILL)], search)

    least = um(setting["min_width"])
    placed = db.Region()
    over_macros = free & macro_keepout
    free -= macro_keepout
    for ring, cell in enumerate(setting["cells"]):
        area = tile.enlarged(reach * (rings - ring))
        pieces = [polygon.bbox() for polygon in (free & grid(cell, area, setting.get("rows", False))).each()
                  if polygon.is_box() and min(polygon.bbox().width(), polygon.bbox().height()) >= least]
        kept = db.Region(pieces)

        # Two pieces of one grid cell, cut round the end of a wire, can face each other corner to corner closer than
        # the gap. Both are dropped, so that every tile that sees the pair decides the same way.
        close = kept.space_check(um(setting["gap"]))
        if not close.is_empty():
            kept -= kept.interacting(close.first_edges()) + kept.interacting(close.second_edges())

        placed += kept
        free -= kept.sized(um(setting["gap"]))
    if "macro_cell" in setting:
        over_macros -= placed.sized(um(setting["gap"]))
        pieces = [polygon.bbox() for polygon in (over_macros & grid(setting["macro_cell"], search, False)).each()
                  if polygon.is_box() and min(polygon.bbox().width(), polygon.bbox().height()) >= least]
        kept = db.Region(pieces)
        close = kept.space_check(um(setting["gap"]))
        if not close.is_empty():
            kept -= kept.interacting(close.first_edges()) + kept.interacting(close.second_edges())
        placed += kept

    boxes = []
    for polygon in placed.each():
        box = polygon.bbox()
        if tile.left <= box.left < tile.right and tile.bottom <= box.bottom < tile.top:
            boxes.append((box.left, box.bottom, box.right, box.top))
    return name, tile, boxes, (placed & db.Region(tile)).area()


def measure_tile(name, tile):
    return name, tile, density_area(name, tile)


jobs = [(name, tile) for name in fill_names for tile in tiles]
measures = [(name, tile) for name in DENSITY for tile in tiles]
print(f"{top.name}: {len(macros)} macros, {len(tiles)} tiles, {len(fill_names)} fill layers, read in "
      f"{time.time() - start:.0f} s", flush=True)

with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
    drawn = {}
    for name, tile, area in pool.starmap(measure_tile, measures, chunksize=4):
        drawn[name, tile] = area
    print(f"measured in {time.time() - start:.0f} s", flush=True)
    filled = {}
    count = {}
    for name, tile, boxes, area in pool.starmap(fill_tile, jobs, chunksize=2):
        filled[name, tile] = area
        index = layout.layer(LAYERS[name]["layer"], FILLER)
        for box in boxes:
            top.shapes(index).insert(db.Box(*box))
        count[name] = count.get(name, 0) + len(boxes)
    print(f"filled in {time.time() - start:.0f} s", flush=True)

layout.write(arguments.output)

# Density report, in percent of the die, before and after fill
print()
print(f"{'layer':10s} {'shapes':>8s} {'global':>15s} {'lowest window':>15s} {'highest window':>15s}")
windows = [db.Box(x, y, x + um(WINDOW), y + um(WINDOW)) for x in window_x for y in window_y]
lowest = []
for name in DENSITY:
    figures = []
    for with_fill in (False, True):
        def area(box):
            return sum(drawn[name, tile] + (filled.get((name, tile), 0) if with_fill else 0)
                       for tile in tiles if box.contains(tile.p1) and box.contains(tile.p2))
        ratios = [area(window) / window.area() for window in windows]
        figures.append((area(die) / die.area(), min(ratios), max(ratios)))
    text = "  ".join(f"{100 * before:5.1f} -> {100 * after:5.1f}" for before, after in zip(*figures))
    print(f"{name:10s} {count.get(name, 0):8d}  {text}")
    lowest.append((name, min(windows, key=lambda window: area(window) / window.area())))

print()
for name, window in lowest:
    print(f"lowest {name} window after fill: ({window.left * dbu:.2f}, {window.bottom * dbu:.2f}) to "
          f"({window.right * dbu:.2f}, {window.top * dbu:.2f}) um")

main_memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
worker_memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6
print(f"\nwritten {arguments.output} in {time.time() - start:.0f} s, peak memory {main_memory:.1f} GB, "
      f"{worker_memory:.1f} GB in the largest worker")
