"""Writes the block-level test cases under tests/cases/ from the reference model."""

import argparse
import collections
from pathlib import Path

import numpy as np

import oropesa_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

FULL_SCALE = 4095
CANVAS_MARGIN = 128

# Blocks of the bias case that must round to other vectors in the late change
BIAS_BLOCKS = 8

# Blocks of the static pair of the threshold case that must move on the base revision
STATIC_BLOCKS = 8

# Planted blocks of the threshold case: centre SAD and the SADs of the other candidates that come close
PLANTED_BLOCKS = (
    (8, {(2, 0): 7}),
    (8, {(-2, 0): 6}),
    (5, {(2, 0): 4}),
    (800, {(-2, 0): 690, (2, 0): 690}),
    (800, {(2, 0): 699}),
    (1000, {(2, 0): 875}),
    (1000, {(-2, 0): 874}),
    (800, {(-2, 0): 700}),
    (15, {(2, 0): 14}),
    (16, {(-2, 0): 13}),
    (7, {(-2, 0): 6}),
    (400, {(2, 0): 350}),
    (333, {(2, 0): 291}),
    (800, {(-2, 0): 700, (2, 0): 700}),
    (100, {(-2, 0): 80, (2, 0): 80}),
    (9, {(-2, 0): 8}),
)


# Scene

def smooth_field(rng, height, width, cell):
    """Bilinear interpolation of a random grid with one knot every cell pixels."""
    grid = rng.random((height // cell + 2, width // cell + 2))
    rows = np.arange(height) / cell
    columns = np.arange(width) / cell
    row0 = rows.astype(int)
    column0 = columns.astype(int)
    row_weight = (rows - row0)[:, None]
    column_weight = (columns - column0)[None, :]
    top = grid[row0][:, column0] * (1 - column_weight) + grid[row0][:, column0 + 1] * column_weight
    bottom = grid[row0 + 1][:, column0] * (1 - column_weight) + grid[row0 + 1][:, column0 + 1] * column_weight
    return top * (1 - row_weight) + bottom * row_weight


def add_edges(rng, field, count):
    """Steps of random height along random rectangles and bars."""
    height, width = field.shape
    for _ in range(count):
        top = rng.integers(0, height)
        left = rng.integers(0, width)
        bottom = top + rng.integers(2, max(3, height))
        right = left + rng.integers(3, 120)
        field[top:bottom, left:right] += rng.uniform(-0.35, 0.35)
    return field


def make_scene(rng, height, width, detail=0.04, edges=True, contrast=1.0):
    """Radiance planes R, G, B and ambient IR in DN, on a canvas with a margin."""
    canvas_height = height + 2 * CANVAS_MARGIN
    canvas_width = width + 2 * CANVAS_MARGIN
    base = (0.55 * smooth_field(rng, canvas_height, canvas_width, 48)
            + 0.30 * smooth_field(rng, canvas_height, canvas_width, 12)
            + 0.15 * smooth_field(rng, canvas_height, canvas_width, 4))
    if edges:
        base = add_edges(rng, base, canvas_width // 40)
    base = base + detail * rng.standard_normal(base.shape)
    base = np.clip(base, 0.02, 1.2)
    base = base.mean() + contrast * (base - base.mean())
    planes = np.empty((4, canvas_height, canvas_width))
    planes[model.R] = 2400 * base * (0.75 + 0.5 * smooth_field(rng, canvas_height, canvas_width, 64))
    planes[model.G] = 2600 * base
    planes[model.B] = 2200 * base * (0.7 + 0.5 * smooth_field(rng, canvas_height, canvas_width, 64))
    planes[model.IR] = 300 + 500 * base * smooth_field(rng, canvas_height, canvas_width, 32)
    return planes


def emitter_field(rng, height, width, strength):
    """Smooth IR added by the emitter, brightest on a few large blobs."""
    field = smooth_field(rng, height, width, 96) ** 2
    return strength * field / max(field.max(), 1e-9)


def render(planes, coef, shift_x, shift_y, emitter=None, noise=0.0, rng=None):
    """Sensor frame of the scene seen through the pattern, with crosstalk.

    Pixel (x, y) sees the scene at (x + shift_x, y + shift_y); the shifts may be
    arrays over the frame.
    """
    height = planes.shape[1] - 2 * CANVAS_MARGIN
    width = planes.shape[2] - 2 * CANVAS_MARGIN
    rows = np.arange(height)[:, None] + np.asarray(shift_y) + CANVAS_MARGIN + np.zeros((1, width), dtype=int)
    columns = np.arange(width)[None, :] + np.asarray(shift_x) + CANVAS_MARGIN + np.zeros((height, 1), dtype=int)
    colors = model.color_map(width, height)
    infrared = planes[model.IR][rows, columns]
    if emitter is not None:
        infrared = infrared + emitter
    gains = model.split_coef(coef)
    values = np.where(colors == model.IR, infrared, 0.0)
    for plane in (model.R, model.G, model.B):
        values = np.where(colors == plane, planes[plane][rows, columns] + gains[plane] * infrared / 256, values)
    if noise:
        values = values + noise * rng.standard_normal(values.shape)
    return np.clip(np.rint(values), 0, FULL_SCALE).astype(np.uint16)


def copy_blocks(reference, vectors):
    """On frame whose every block is the reference block at its binned vector.

    Reference pixels outside the frame follow the search's edge rule, taken on
    binned pixels, so each block's luma equals the reference luma at its vector.
    """
    height, width = reference.shape
    frame = np.empty_like(reference)
    for band in range(vectors.shape[0]):
        tile_height = min(model.TILE_HEIGHT, height - model.TILE_HEIGHT * band)
        for block in range(vectors.shape[1]):
            vx, vy = vectors[band, block]
            rows = model.TILE_HEIGHT * band + 2 * vy + np.arange(tile_height)
            columns = model.TILE_WIDTH * block + 2 * vx + np.arange(model.TILE_WIDTH)
            rows = 2 * model.phase_clamp(rows // 2, height // 2) + rows % 2
            columns = 2 * model.phase_clamp(columns // 2, width // 2) + columns % 2
            top = model.TILE_HEIGHT * band
            left = model.TILE_WIDTH * block
            frame[top:top + tile_height, left:left + model.TILE_WIDTH] = reference[np.ix_(rows, columns)]
    return frame


def panning_vectors(bands, blocks):
    """Vectors whose horizontal steps are +9 and -10, the ends of the search range."""
    vectors = np.zeros((bands, blocks, 2), dtype=np.int32)
    runs = ((+9, -10, +9, +9, -10, -10, -10, +9), (-10, +9, -10, -10, +9, +9, +9, -10))
    for band in range(bands):
        steps = runs[band % 2]
        vx = 0
        for block in range(blocks):
            vx += steps[block % len(steps)]
            vectors[band, block] = (vx, (block + band) % 4 - 2)
    return vectors


def panning_frames(seed, width, height):
    rng = np.random.default_rng(seed)
    planes = make_scene(rng, height, width, detail=0.12)
    coef = 0x321E28
    off = render(planes, coef, 0, 0, noise=4.0, rng=rng)
    bands = sum(group[1] for group in model.band_groups(height))
    vectors = panning_vectors(bands, width // model.TILE_WIDTH)
    return off, copy_blocks(off, vectors), vectors


# Case files

def write_hex(path, values, digits):
    text = "".join(f"{int(value):0{digits}x}\n" for value in values)
    path.write_text(text)


class Case:
    def __init__(self, name, width, height, coef, raw_base, luma_base, how):
        self.name = name
        self.width = width
        self.height = height
        self.coef = coef
        self.raw_base = raw_base
        self.luma_base = luma_base
        self.how = how
        self.frames = []
        self.intended = None

    def add(self, on, pixels):
        assert pixels.shape == (self.height, self.width)
        self.frames.append((bool(on), pixels))

    def run(self, late_change):
        block_model = model.BlockModel(late_change=late_change)
        return block_model.run(self.frames, self.coef, self.raw_base, self.luma_base)

    def write(self, root, base_results, late_results):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        pixel_beats = np.concatenate([model.pack_pairs(pixels) for _, pixels in self.frames])
        rgb = [result.rgb for result in base_results if isinstance(result, model.OffResult)]
        ir = [result.ir for result in base_results if isinstance(result, model.OnResult)]
        ir_late = [result.ir for result in late_results if isinstance(result, model.OnResult)]
        off_results = [result for result in base_results if isinstance(result, model.OffResult)]
        luma = model.pack_words(off_results[-1].luma) if off_results else np.zeros(0, dtype=np.uint64)
        rgb = np.concatenate(rgb) if rgb else np.zeros(0, dtype=np.uint64)
        ir = np.concatenate(ir) if ir else np.zeros(0, dtype=np.uint32)
        ir_late = np.concatenate(ir_late) if ir_late else np.zeros(0, dtype=np.uint32)

        frame_types = [int(on) for on, _ in self.frames] + [0] * (8 - len(self.frames))
        config = [self.width, self.height, self.coef, self.raw_base, self.luma_base, len(self.frames)]
        config += frame_types
        config += [rgb.size, ir.size, luma.size, ir_late.size]

        write_hex(folder / "config.hex", config, 8)
        write_hex(folder / "in.hex", pixel_beats, 6)
        write_hex(folder / "rgb.hex", rgb, 15)
        write_hex(folder / "ir.hex", ir, 6)
        write_hex(folder / "ir_eco.hex", ir_late, 6)
        write_hex(folder / "luma.hex", luma, 16)
        (folder / "README").write_text(
            f"Generated by model/gen_cases.py ({self.how}); rerun python3 model/gen_cases.py {self.name} to rebuild.\n")
        return rgb.size, ir.size, luma.size, int(np.count_nonzero(ir != ir_late))


def on_results(results):
    return [result for result in results if isinstance(result, model.OnResult)]


def vector_summary(result):
    counts = collections.Counter(map(tuple, result.vectors.reshape(-1, 2).tolist()))
    return ", ".join(f"({vx:+d},{vy:+d}) x{count}" for (vx, vy), count in counts.most_common(4))


def rounded(vectors):
    return np.stack([model.rnd(vectors[..., 0]), model.rnd(vectors[..., 1])], axis=-1)


# Cases

def build_workload():
    case = Case("workload", 1600, 16, 0x321E28, 0x00010000, 0x00030000,
                "textured scene, on frame shifted by (+6, +2) raw pixels with emitter IR and noise, seed 11")
    rng = np.random.default_rng(11)
    planes = make_scene(rng, case.height, case.width)
    emitter = emitter_field(rng, case.height, case.width, 400)
    case.add(False, render(planes, case.coef, 0, 0, noise=5.0, rng=rng))
    case.add(True, render(planes, case.coef, 6, 2, emitter=emitter, noise=5.0, rng=rng))
    return case, []


def build_edges():
    case = Case("edges", 1600, 12, 0x2A2030, 0x00010040, 0x00030008,
                "left half moves by (-14, -4) and right half by (+16, +2) raw pixels, seed 12")
    rng = np.random.default_rng(12)
    planes = make_scene(rng, case.height, case.width, detail=0.08)
    columns = np.arange(case.width)[None, :]
    shift_x = np.where(columns < case.width // 2, -14, 16)
    shift_y = np.where(columns < case.width // 2, -4, 2)
    emitter = emitter_field(rng, case.height, case.width, 200)
    case.add(False, render(planes, case.coef, 0, 0, noise=4.0, rng=rng))
    case.add(True, render(planes, case.coef, shift_x, shift_y, emitter=emitter, noise=4.0, rng=rng))
    return case, [check_edges]


def check_edges(case, base_results, late_results):
    result = on_results(base_results)[0]
    vectors = result.vectors
    bands, blocks = vectors.shape[:2]
    band_grid, block_grid = np.meshgrid(np.arange(bands), np.arange(blocks), indexing="ij")
    free_x = model.TILE_WIDTH * block_grid + 4 * model.rnd(vectors[..., 0])
    free_y = model.TILE_HEIGHT * band_grid + 4 * model.rnd(vectors[..., 1])
    clamped_x = int(np.count_nonzero(free_x != result.origins[..., 0]))
    clamped_y = int(np.count_nonzero(free_y != result.origins[..., 1]))
    print(f"  fetches clamped: {clamped_x} in x, {clamped_y} in y")
    assert clamped_x >= 2 and clamped_y >= 2, "edge case does not clamp fetches at both edges"


def build_panning():
    case = Case("panning", 1600, 16, 0x321E28, 0x00010000, 0x00030000,
                "blocks copied from the off frame at vectors stepping by +9 and -10, seed 13")
    off, on, vectors = panning_frames(13, case.width, case.height)
    case.add(False, off)
    case.add(True, on)
    case.intended = vectors
    return case, [check_panning]


def check_panning(case, base_results, late_results):
    for results in (base_results, late_results):
        found = on_results(results)[0].vectors
        assert np.array_equal(found, case.intended), "panning vectors differ from the intended ones"
    steps = np.diff(case.intended[..., 0], axis=1)
    print(f"  vectors as intended; steps {sorted(set(steps.reshape(-1).tolist()))}")


def build_noref():
    case = Case("noref", 64, 132, 0x40302A, 0x00001000, 0x00008000,
                "on frame before any off frame, then off and on, 132 lines, seed 14")
    rng = np.random.default_rng(14)
    planes = make_scene(rng, case.height, case.width)
    emitter = emitter_field(rng, case.height, case.width, 500)
    case.add(True, render(planes, case.coef, 2, 0, emitter=emitter, noise=5.0, rng=rng))
    case.add(False, render(planes, case.coef, 0, 0, noise=5.0, rng=rng))
    case.add(True, render(planes, case.coef, -4, 2, emitter=emitter, noise=5.0, rng=rng))
    return case, [check_noref]


def check_noref(case, base_results, late_results):
    first, second = on_results(base_results)
    raw = model.pack_pairs(model.difference(case.frames[0][1], None, first.vectors)[0])
    assert first.no_reference and not second.no_reference
    assert np.array_equal(first.ir, raw), "first on frame is not its raw pixels"
    block_heights = np.where(np.arange(second.vectors.shape[0]) * model.TILE_HEIGHT + model.TILE_HEIGHT > case.height, 4, 8)
    bottom = int(np.count_nonzero(second.origins[..., 1] == case.height - block_heights[:, None]))
    print(f"  first on frame has no reference; {bottom} fetches of the second end on the last line")
    assert bottom >= 1, "no fetch of the second on frame reaches the last line"


def build_bias(seed):
    case = Case("bias", 1600, 16, 0x321E28, 0x00010000, 0x00030000,
                f"static low-contrast scene with noise, seed {seed} found by search")
    rng = np.random.default_rng(seed)
    planes = make_scene(rng, case.height, case.width, detail=0.0, edges=False, contrast=0.3)
    emitter = emitter_field(rng, case.height, case.width, 150)
    case.add(False, render(planes, case.coef, 0, 0, noise=12.0, rng=rng))
    case.add(True, render(planes, case.coef, 0, 0, emitter=emitter, noise=12.0, rng=rng))
    return case, [check_bias]


def bias_differences(base_results, late_results):
    base = rounded(on_results(base_results)[0].vectors)
    late = rounded(on_results(late_results)[0].vectors)
    return int(np.count_nonzero(np.any(base != late, axis=-1)))


def check_bias(case, base_results, late_results):
    differing = bias_differences(base_results, late_results)
    print(f"  blocks with other rounded vectors in the late change: {differing}")
    assert differing >= BIAS_BLOCKS, "too few blocks differ between the revisions"


def build_small():
    case = Case("small", 64, 8, 0xFF8007, 0x00001000, 0x00002000,
                "two off and on pairs with extreme coefficients, seed 15")
    rng = np.random.default_rng(15)
    planes = make_scene(rng, case.height, case.width)
    emitter = emitter_field(rng, case.height, case.width, 600)
    case.add(False, render(planes, case.coef, 0, 0, noise=5.0, rng=rng))
    case.add(True, render(planes, case.coef, 4, 0, emitter=emitter, noise=5.0, rng=rng))
    case.add(False, render(planes, case.coef, 8, 2, noise=5.0, rng=rng))
    case.add(True, render(planes, case.coef, 14, -2, emitter=emitter, noise=5.0, rng=rng))
    return case, []


def build_threshold(seed):
    case = Case("threshold", 512, 16, 0x321E28, 0x00010000, 0x00030000,
                "planted blocks at the late-change threshold, then a static scene with emitter IR and noise, "
                f"seed {seed} found by search")
    off, on, planted = planted_frames(case.width, case.height)
    case.add(False, off)
    case.add(True, on)
    case.intended = planted
    rng = np.random.default_rng(seed)
    planes = make_scene(rng, case.height, case.width, detail=0.0, edges=False, contrast=0.7)
    emitter = emitter_field(rng, case.height, case.width, 150)
    case.add(False, render(planes, case.coef, 0, 0, noise=40.0, rng=rng))
    case.add(True, render(planes, case.coef, 0, 0, emitter=emitter, noise=40.0, rng=rng))
    return case, [check_planted, check_static]


def planted_frames(width, height):
    """Off and on frames whose odd blocks hold the planted SADs and whose even blocks match at (0, 0).

    Luma L is sent as 16 L on all four pixels of its square, so the binned luma is exactly L. A planted
    block sits on stripes two binned columns wide that also fill the two columns on each side, so the
    candidates (-2, 0) and (+2, 0) see the centre's pixels except in those outer columns, where the
    planted SADs are added. Every other candidate reads unrelated pixels.
    """
    rng = np.random.default_rng(16)
    rows, columns = height // 2, width // 2
    reference = rng.integers(0, 256, (rows, columns))
    slots = [(band, block) for band in range(rows // model.BLOCK_HEIGHT)
             for block in range(1, columns // model.BLOCK_WIDTH, 2)]
    assert len(slots) == len(PLANTED_BLOCKS)
    middle = model.BLOCK_WIDTH - 4
    planted = {}
    for (band, block), (centre_sad, others) in zip(slots, PLANTED_BLOCKS):
        top = model.BLOCK_HEIGHT * band
        left = model.BLOCK_WIDTH * block
        band_rows = slice(top, top + model.BLOCK_HEIGHT)
        stripes = np.tile(rng.integers(20, 121, (model.BLOCK_HEIGHT, 2)), model.BLOCK_WIDTH // 2 + 2)
        right = min(left + model.BLOCK_WIDTH + 2, columns)
        reference[band_rows, left - 2:right] = stripes[:, :right - left + 2]
        added = {}
        for vector, sad in others.items():
            outer = left - 2 if vector[0] < 0 else left + model.BLOCK_WIDTH
            assert outer + 2 <= columns
            inner = left if vector[0] < 0 else left + model.BLOCK_WIDTH - 2
            steps = spread(centre_sad - sad, 2 * model.BLOCK_HEIGHT).reshape(model.BLOCK_HEIGHT, 2)
            reference[band_rows, outer:outer + 2] += steps
            added[inner] = steps
        shared = centre_sad - sum(centre_sad - sad for sad in others.values())
        assert shared >= 0
        steps = spread(shared, model.BLOCK_HEIGHT * middle).reshape(model.BLOCK_HEIGHT, middle)
        planted[(band, block)] = (centre_sad, others, added, steps)
    on = reference.copy()
    for (band, block), (_, _, added, shared) in planted.items():
        top = model.BLOCK_HEIGHT * band
        left = model.BLOCK_WIDTH * block
        on[top:top + model.BLOCK_HEIGHT, left + 2:left + 2 + middle] += shared
        for inner, steps in added.items():
            on[top:top + model.BLOCK_HEIGHT, inner:inner + 2] += steps
    assert reference.max() <= 255 and on.max() <= 255
    return squares(reference), squares(on), planted


def spread(total, count):
    """count whole numbers that differ by at most one and add up to total."""
    return total // count + (np.arange(count) < total % count)


def squares(luma):
    return np.repeat(np.repeat(16 * luma, 2, axis=0), 2, axis=1).astype(np.uint16)


def block_sads(on_luma, ref_luma, band, block, left_vector):
    """SAD of every candidate of one full block, by vector."""
    rows, columns = ref_luma.shape
    top = model.BLOCK_HEIGHT * band
    left = model.BLOCK_WIDTH * block
    pixels = on_luma[top:top + model.BLOCK_HEIGHT, left:left + model.BLOCK_WIDTH].astype(np.int64)
    sads = {}
    for u, v in model.candidates(left_vector):
        y = model.phase_clamp(top + v + np.arange(model.BLOCK_HEIGHT), rows)
        x = model.phase_clamp(left + u + np.arange(model.BLOCK_WIDTH), columns)
        sads[(u, v)] = int(np.abs(pixels - ref_luma[np.ix_(y, x)].astype(np.int64)).sum())
    return sads


def planted_winner(centre_sad, others, late_change):
    best = min(others.values())
    winners = [vector for vector in model.candidates((0, 0)) if others.get(vector) == best]
    return winners[0] if best < model.threshold(centre_sad, late_change) else (0, 0)


def check_planted(case, base_results, late_results):
    off_luma = model.binned_luma(case.frames[0][1]).astype(np.int64)
    on_luma = model.binned_luma(case.frames[1][1]).astype(np.int64)
    base = on_results(base_results)[0].vectors
    late = on_results(late_results)[0].vectors
    at_threshold = below_threshold = 0
    for (band, block), (centre_sad, others, _, _) in case.intended.items():
        sads = block_sads(on_luma, off_luma, band, block, (0, 0))
        rest = [sad for vector, sad in sads.items() if vector != (0, 0) and vector not in others]
        assert sads[(0, 0)] == centre_sad and all(sads[vector] == sad for vector, sad in others.items())
        assert min(rest) > max(others.values()), f"block {block} of band {band} has another close candidate"
        for vectors, late_change in ((base, False), (late, True)):
            assert tuple(vectors[band, block]) == planted_winner(centre_sad, others, late_change)
            assert tuple(vectors[band, block - 1]) == (0, 0)
        threshold = model.threshold(centre_sad, True)
        at_threshold += min(others.values()) == threshold
        below_threshold += min(others.values()) == threshold - 1
    differing = int(np.count_nonzero(np.any(base != late, axis=-1)))
    print(f"  planted blocks: {len(case.intended)}, {at_threshold} at the threshold, {below_threshold} one below; "
          f"{differing} vectors differ between revisions")
    assert at_threshold >= 1 and below_threshold >= 1


def static_moves(base_results, late_results):
    base, late = (on_results(results)[-1].vectors for results in (base_results, late_results))
    return int(np.count_nonzero(np.any(base != 0, axis=-1))), int(np.count_nonzero(np.any(late != 0, axis=-1)))


def check_static(case, base_results, late_results):
    moved, held = static_moves(base_results, late_results)
    print(f"  static scene: {moved} blocks move on the base revision and {held} in the late change")
    assert moved >= STATIC_BLOCKS and held == 0, "the static scene does not show the jitter that the late change removes"


def find_threshold_seed():
    """First seed from 100 on whose static scene moves enough blocks on the base revision and none in the late change."""
    for seed in range(100, 200):
        case, _ = build_threshold(seed)
        moved, held = static_moves(case.run(False), case.run(True))
        if moved >= STATIC_BLOCKS and held == 0:
            return seed
    raise RuntimeError("no threshold seed found")


def find_bias_seed():
    """First seed from 100 on whose static scene gives enough differing blocks."""
    for seed in range(100, 200):
        case, _ = build_bias(seed)
        if bias_differences(case.run(False), case.run(True)) >= BIAS_BLOCKS:
            return seed
    raise RuntimeError("no bias seed found")


BUILDERS = {
    "workload": build_workload,
    "edges": build_edges,
    "panning": build_panning,
    "noref": build_noref,
    "bias": lambda: build_bias(find_bias_seed()),
    "small": build_small,
    "threshold": lambda: build_threshold(find_threshold_seed()),
}


def write_cases(names, root):
    for name in names:
        case, checks = BUILDERS[name]()
        base_results = case.run(False)
        late_results = case.run(True)
        rgb, ir, luma, ir_differing = case.write(root, base_results, late_results)
        types = "".join("N" if on else "F" for on, _ in case.frames)
        print(f"{name}: {case.width}x{case.height}, frames {types} (F off, N on), "
              f"{rgb} RGB beats, {ir} IR beats ({ir_differing} differ in the late change), {luma} luma words")
        for result in on_results(base_results):
            if not result.no_reference:
                print(f"  vectors: {vector_summary(result)}")
        for check in checks:
            check(case, base_results, late_results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help=f"cases to write, of {', '.join(BUILDERS)} (default: all)")
    parser.add_argument("--output", type=Path, default=CASES, help="folder of the case folders")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.names if name not in BUILDERS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    write_cases(arguments.names or list(BUILDERS), arguments.output)


if __name__ == "__main__":
    main()
