"""Tests of the reference model against the rules of the block specification."""

from fractions import Fraction

import numpy as np
import pytest

import gen_cases
import oropesa_model as model


# Selection

def sad_table(left_vector, default, values):
    table = {vector: default for vector in model.candidates(left_vector)}
    table.update(values)
    return table


def table_array(table, left_vector):
    centre_x = int(np.clip(left_vector[0], -model.CENTER_X_LIMIT, model.CENTER_X_LIMIT))
    array = np.empty((1, len(model.SEARCH_DY), len(model.SEARCH_DX)), dtype=np.int64)
    for row, dy in enumerate(model.SEARCH_DY):
        for column, dx in enumerate(model.SEARCH_DX):
            array[0, row, column] = table[(centre_x + dx, dy)]
    return array, np.array([centre_x]), np.array([left_vector[1]])


def both_selections(table, left_vector, late_change):
    walked = model.select_winner(table, left_vector, late_change)
    array, centre_x, centre_y = table_array(table, left_vector)
    vx, vy = model.choose(array, centre_x, centre_y, late_change)
    return walked, (int(vx[0]), int(vy[0]))


def test_selection_example():
    left = (4, -1)
    table = sad_table(left, 2000, {(4, -1): 800, (5, -1): 760, (4, 0): 1000})
    assert both_selections(table, left, False) == ((5, -1), (5, -1))
    assert both_selections(table, left, True) == ((4, -1), (4, -1))


@pytest.mark.parametrize("centre_sad", [8, 800, 16320])
def test_late_change_boundary(centre_sad):
    left = (-3, 0)
    limit = centre_sad - centre_sad // 8
    below = sad_table(left, 20000, {(-3, 0): centre_sad, (2, -2): limit - 1})
    at_limit = sad_table(left, 20000, {(-3, 0): centre_sad, (2, -2): limit})
    assert both_selections(below, left, True) == ((2, -2), (2, -2))
    assert both_selections(at_limit, left, True) == ((-3, 0), (-3, 0))


# Centre SAD, close candidates, and the winner on the base and on the late-change revision
BOUNDARY_CASES = {
    "small_centre_other_below": (5, {(6, 1): 4}, "first", "first"),
    "small_centre_tie": (7, {(6, 1): 7}, "centre", "centre"),
    "threshold_at_eight": (8, {(6, 1): 7}, "first", "centre"),
    "below_threshold_at_eight": (8, {(6, 1): 6}, "first", "first"),
    "at_threshold": (800, {(6, 1): 700}, "first", "centre"),
    "one_below_threshold": (800, {(6, 1): 699}, "first", "first"),
    "largest_sad": (16320, {(6, 1): 14280}, "first", "centre"),
    "largest_sad_below": (16320, {(6, 1): 14279}, "first", "first"),
    "tie_earlier_row": (800, {(6, 1): 650, (3, -1): 650}, "second", "second"),
    "tie_same_row": (800, {(9, 0): 699, (-4, 0): 699}, "second", "second"),
    "tie_at_threshold": (800, {(-4, 0): 700, (9, 0): 700}, "first", "centre"),
    "worked_example": (1000, {(6, 1): 880, (3, -1): 875, (-2, -2): 920}, "second", "centre"),
}


@pytest.mark.parametrize("name", BOUNDARY_CASES)
def test_late_change_rule(name):
    centre_sad, others, base_winner, late_winner = BOUNDARY_CASES[name]
    left = (2, 0)
    table = sad_table(left, 16320, {left: centre_sad} | others)
    vectors = dict(zip(("centre", "first", "second"), [left, *others]))
    for late_change, winner in ((False, base_winner), (True, late_winner)):
        walked, chosen = both_selections(table, left, late_change)
        assert walked == chosen == vectors[winner], f"late_change={late_change}"


def test_threshold_values():
    assert [model.threshold(c, True) for c in range(8)] == list(range(8))
    assert [model.threshold(c, True) for c in (8, 15, 16, 800, 1000, 16320)] == [7, 14, 14, 700, 875, 14280]
    for c in range(0, 16321):
        t = model.threshold(c, True)
        assert model.threshold(c, False) == c
        assert 8 * (t - 1) < 7 * c <= 8 * t


def test_block_id_per_revision():
    assert model.BlockModel(late_change=False).block_id == 0x4F490100
    assert model.BlockModel(late_change=True).block_id == 0x4F490101
    assert model.block_id(False) >> 8 == model.block_id(True) >> 8


def test_base_revision_keeps_centre_on_tie():
    left = (0, 1)
    tie = sad_table(left, 900, {(0, 1): 500, (-10, -2): 500})
    below = sad_table(left, 900, {(0, 1): 500, (-10, -2): 499})
    assert both_selections(tie, left, False) == ((0, 1), (0, 1))
    assert both_selections(below, left, False) == ((-10, -2), (-10, -2))


def test_candidates_order_and_clamp():
    order = model.candidates((40, -2))
    assert len(order) == len(set(order)) == 80
    assert order[0] == (32, -2)
    assert order[1] == (22, -2)
    assert order[-1] == (41, 1)
    assert all(-42 <= vx <= 41 for vx, _ in order)


def test_choose_matches_register_walk():
    rng = np.random.default_rng(3)
    for trial in range(400):
        left = (int(rng.integers(-42, 42)), int(rng.integers(-2, 2)))
        values = rng.integers(0, 6, 80) * int(rng.integers(1, 40))
        table = dict(zip(model.candidates(left), values.tolist()))
        late_change = bool(trial % 2)
        walked, chosen = both_selections(table, left, late_change)
        assert walked == chosen


def scalar_search(on_luma, ref_luma, late_change):
    """Block search written pixel by pixel from the SAD and selection rules."""
    rows, columns = on_luma.shape
    ref_rows, ref_columns = ref_luma.shape
    vectors = []
    for band in range((rows + 3) // 4):
        block_rows = min(4, rows - 4 * band)
        left = (0, 0)
        band_vectors = []
        for block in range(columns // 16):
            sad = {}
            for u, v in model.candidates(left):
                total = 0
                for j in range(block_rows):
                    for i in range(16):
                        x = int(model.phase_clamp(16 * block + i + u, ref_columns))
                        y = int(model.phase_clamp(4 * band + j + v, ref_rows))
                        total += abs(int(on_luma[4 * band + j, 16 * block + i]) - int(ref_luma[y, x]))
                sad[(u, v)] = total
            left = model.select_winner(sad, left, late_change)
            band_vectors.append(list(left))
        vectors.append(band_vectors)
    return vectors


def search_scenes():
    rng = np.random.default_rng(4)
    reference = rng.integers(0, 256, (6, 64)).astype(np.uint8)
    reference[:, 20:40] //= 8
    moved = np.roll(reference, (1, 5), axis=(0, 1)).astype(np.int32) + rng.integers(-12, 13, (6, 64))
    flat = rng.integers(100, 120, (6, 64)).astype(np.uint8)
    noisy = flat.astype(np.int32) + rng.integers(-10, 11, (6, 64))
    return [(np.clip(moved, 0, 255).astype(np.uint8), reference), (np.clip(noisy, 0, 255).astype(np.uint8), flat)]


def test_search_matches_pixel_rules():
    (moved, reference), (noisy, flat) = search_scenes()
    for on, ref in ((moved, reference), (noisy, flat)):
        for late_change in (False, True):
            assert model.search(on, ref, late_change).tolist() == scalar_search(on, ref, late_change)
    assert model.search(moved, reference).tolist() == [[[-5, -1]] * 4] * 2
    assert model.search(noisy, flat, False).tolist() != model.search(noisy, flat, True).tolist()


# Rounding and fetch

def test_rounding():
    for value in range(-42, 42):
        half = Fraction(value, 2)
        expected = int(abs(half) + Fraction(1, 2)) * (1 if value >= 0 else -1)
        assert model.rnd(value) == expected
    assert [int(model.rnd(value)) for value in (1, -1, 3, -2, 0)] == [1, -1, 2, -1, 0]


@pytest.mark.parametrize("band, block, vector, tile_height, origin", [
    (0, 0, (-10, -2), 8, (0, 0)),
    (0, 1, (-10, -2), 8, (12, 0)),
    (3, 49, (41, 1), 8, (1568, 28)),
    (161, 20, (0, 1), 8, (640, 1292)),
    (162, 20, (0, 1), 4, (640, 1296)),
    (162, 10, (3, -2), 4, (328, 1292)),
])
def test_fetch_origin(band, block, vector, tile_height, origin):
    x, y = model.fetch_origin(band, block, vector, 1600, 1300, tile_height)
    assert (int(x), int(y)) == origin


def test_fetch_reads_clamped_block():
    width, height = 64, 12
    reference = (np.arange(height)[:, None] * 64 + np.arange(width)[None, :]).astype(np.uint16)
    on = np.full((height, width), 4095, dtype=np.uint16)
    vectors = np.array([[[-5, -2], [3, 1]], [[0, 1], [9, -2]]], dtype=np.int32)
    ir, origins = model.difference(on, reference, vectors)
    assert origins.tolist() == [[[0, 0], [32, 4]], [[0, 8], [32, 4]]]
    tiles = [(0, 0, 8), (32, 4, 8), (0, 8, 4), (32, 4, 4)]
    expected = np.concatenate([
        (4095 - reference[y:y + rows, x:x + 32]).reshape(-1) for x, y, rows in tiles])
    assert np.array_equal(ir, expected)


# Off frame

def scalar_estimates(frame, x, y):
    """The interpolation rules applied to one pixel, set by set."""
    height, width = frame.shape

    def read(dx, dy):
        column = int(model.mirror(x + dx, width))
        row = int(model.mirror(y + dy, height))
        return int(frame[row, column]), int(model.PATTERN[row % 4, column % 4])

    def mean(values):
        return sum(values) >> {1: 0, 2: 1, 4: 2}[len(values)]

    gh = abs(read(-1, 0)[0] - read(1, 0)[0]) + abs(read(-2, 0)[0] - read(2, 0)[0])
    gv = abs(read(0, -1)[0] - read(0, 1)[0]) + abs(read(0, -2)[0] - read(0, 2)[0])
    centre, centre_color = read(0, 0)
    estimates = []
    for plane in range(4):
        horizontal = [read(dx, 0)[0] for dx in (-2, -1, 1, 2) if read(dx, 0)[1] == plane]
        vertical = [read(0, dy)[0] for dy in (-2, -1, 1, 2) if read(0, dy)[1] == plane]
        diagonal = [read(dx, dy)[0] for dx in (-1, 1) for dy in (-1, 1) if read(dx, dy)[1] == plane]
        if centre_color == plane:
            estimates.append(centre)
        elif horizontal and vertical:
            if gh < gv:
                estimates.append(mean(horizontal))
            elif gv < gh:
                estimates.append(mean(vertical))
            else:
                estimates.append((mean(horizontal) + mean(vertical)) >> 1)
        elif horizontal or vertical:
            estimates.append(mean(horizontal or vertical))
        elif diagonal:
            estimates.append(mean(diagonal))
        else:
            estimates.append(centre)
    return estimates


def test_interpolation_matches_rules_at_every_pixel():
    rng = np.random.default_rng(5)
    frame = rng.integers(0, 4096, (8, 64)).astype(np.uint16)
    frame[2:6, 10:20] = 1000
    estimates = model.interpolate(frame)
    for y in range(8):
        for x in range(64):
            assert estimates[:, y, x].tolist() == scalar_estimates(frame, x, y), (x, y)


def test_mirror():
    assert model.mirror([-2, -1, 0, 9, 10, 11], 10).tolist() == [2, 1, 0, 9, 8, 7]
    assert model.phase_clamp([-3, -2, -1, 0, 799, 800, 801, 802], 800).tolist() == [1, 0, 1, 0, 799, 798, 799, 798]


def test_mirrored_corner_reads_inner_pixels():
    frame = np.zeros((8, 64), dtype=np.uint16)
    frame[6, 62] = 2000
    estimates = model.interpolate(frame)
    assert estimates[model.B, 7, 63] == 2000
    assert estimates[model.R, 7, 63] == 0


def test_flat_field():
    for level in (0, 1000, 4095):
        frame = np.full((12, 64), level, dtype=np.uint16)
        assert np.all(model.interpolate(frame) == level)
        assert np.all(model.demosaic(frame, 0) == level >> 2)


def test_crosstalk_with_zero_coefficients_is_identity():
    rng = np.random.default_rng(6)
    color = rng.integers(0, 4096, 1000)
    infrared = rng.integers(0, 4096, 1000)
    assert np.array_equal(model.remove_crosstalk(color, infrared, 0), color)
    frame = rng.integers(0, 4096, (8, 64)).astype(np.uint16)
    assert np.array_equal(model.demosaic(frame, 0), model.interpolate(frame)[:3] >> 2)


def test_crosstalk_values():
    assert model.remove_crosstalk(1000, 512, 128) == 744
    assert model.remove_crosstalk(10, 4095, 255) == 0
    assert model.remove_crosstalk(4095, 4095, 255) == 4095 - (255 * 4095 >> 8)


def test_rgb_packing():
    planes = np.zeros((3, 1, 2), dtype=np.int64)
    planes[:, 0, 0] = (1, 2, 3)
    planes[:, 0, 1] = (0x3FF, 0, 0x155)
    assert int(model.pack_rgb(planes)[0]) == (1 << 20 | 2 << 10 | 3) | ((0x3FF << 20 | 0x155) << 30)


def test_memory_images():
    frame = np.arange(8 * 64, dtype=np.uint16).reshape(8, 64) * 7 % 4096
    raw = model.raw_image(frame)
    assert raw[2 * (3 * 64 + 5):2 * (3 * 64 + 5) + 2] == int(frame[3, 5]).to_bytes(2, "little")
    luma = model.binned_luma(frame)
    assert luma[1, 2] == (int(frame[2, 4]) + int(frame[2, 5]) + int(frame[3, 4]) + int(frame[3, 5])) >> 6
    words = model.pack_words(luma.tobytes())
    assert int(words[0]) & 0xFF == luma[0, 0]
    assert (int(words[1]) >> 8) & 0xFF == luma[0, 9]


# Full frames

def test_full_size_pair_counts():
    rng = np.random.default_rng(7)
    off = rng.integers(0, 4096, (1300, 1600)).astype(np.uint16)
    on = np.roll(off, (2, -6), axis=(0, 1))
    block_model = model.BlockModel()
    off_result = block_model.off_frame(off, 0x321E28)
    on_result = block_model.on_frame(on)

    assert off_result.rgb.size == 1300 * 800
    assert off_result.rgb.reshape(1300, 800)[-1].size == 800
    assert len(off_result.raw) == 2 * 1600 * 1300
    assert len(off_result.luma) == 800 * 650
    assert on_result.vectors.shape == (163, 50, 2)
    assert 2 * on_result.ir.size == 1600 * 1300
    assert not on_result.no_reference
    assert np.all(on_result.vectors[1:-1, 1:-1] == (3, -1))


def test_full_size_ir_covers_every_pixel_once():
    rows, columns = np.mgrid[0:1300, 0:1600].astype(np.uint16)
    pixel_x = model.BlockModel().on_frame(columns).ir
    pixel_y = model.BlockModel().on_frame(rows).ir
    x = np.stack([pixel_x & 0xFFF, pixel_x >> 12], axis=1).reshape(-1)
    y = np.stack([pixel_y & 0xFFF, pixel_y >> 12], axis=1).reshape(-1)
    position = y.astype(np.int64) * 1600 + x
    assert np.array_equal(np.sort(position), np.arange(1600 * 1300))
    assert (x[:32].tolist(), y[:32].tolist()) == (list(range(32)), [0] * 32)
    assert (x[256:288].tolist(), y[256:288].tolist()) == (list(range(32, 64)), [0] * 32)
    short_band = 162 * 50 * 256
    assert (x[short_band + 32 * 3], y[short_band + 32 * 3]) == (0, 1299)


def test_panning_vectors():
    off, on, intended = gen_cases.panning_frames(21, 1600, 16)
    steps = np.diff(np.concatenate([np.zeros((2, 1), dtype=np.int32), intended[..., 0]], axis=1), axis=1)
    assert set(steps.reshape(-1).tolist()) == {9, -10}
    for late_change in (False, True):
        block_model = model.BlockModel(late_change=late_change)
        block_model.off_frame(off, 0)
        assert np.array_equal(block_model.on_frame(on).vectors, intended)


def test_short_band():
    rng = np.random.default_rng(8)
    off = rng.integers(0, 4096, (12, 64)).astype(np.uint16)
    block_model = model.BlockModel()
    block_model.off_frame(off, 0)
    result = block_model.on_frame(off)
    assert result.vectors.tolist() == [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]
    assert result.ir.size == 12 * 64 // 2
    assert not result.ir.any()


# Reference rule

def test_on_frame_without_reference_passes_raw_pixels():
    rng = np.random.default_rng(9)
    frame = rng.integers(0, 4096, (8, 64)).astype(np.uint16)
    result = model.BlockModel().on_frame(frame)
    assert result.no_reference
    assert not result.vectors.any()
    tiles = frame.reshape(1, 8, 2, 32).transpose(0, 2, 1, 3).reshape(-1)
    assert np.array_equal(result.ir, model.pack_pairs(tiles))


def test_reference_is_last_clean_off_frame():
    rng = np.random.default_rng(10)
    first = rng.integers(0, 4096, (8, 64)).astype(np.uint16)
    second = rng.integers(0, 4096, (8, 64)).astype(np.uint16)
    block_model = model.BlockModel()
    block_model.off_frame(first, 0)
    assert not block_model.on_frame(first).ir.any()
    block_model.off_frame(second, 0, frame_error=True)
    assert block_model.on_frame(first).no_reference
    block_model.off_frame(second, 0)
    assert not block_model.on_frame(second).ir.any()
    block_model.reset()
    assert block_model.on_frame(second).no_reference


def test_reference_of_other_geometry_counts_as_none():
    rng = np.random.default_rng(11)
    wide = rng.integers(0, 4096, (8, 96)).astype(np.uint16)
    narrow = rng.integers(0, 4096, (8, 64)).astype(np.uint16)
    block_model = model.BlockModel()
    block_model.off_frame(wide, 0)
    result = block_model.on_frame(narrow)
    assert result.no_reference
    assert not result.vectors.any()
    assert not block_model.on_frame(wide).no_reference


# Input repair

def stream(width, height, on=False, seed=0):
    rng = np.random.default_rng(seed)
    frame = rng.integers(1, 4096, (height, width)).astype(np.uint16)
    return frame, model.frame_stream(frame, on)


def test_clean_stream():
    frame, beats = stream(64, 8, on=True)
    result = model.repair_stream(beats, 64, 8)
    assert len(result.frames) == 1 and result.frames[0].on
    assert np.array_equal(result.frames[0].pixels, frame)
    assert not result.line_error and not result.frame_error


def test_short_line_is_padded():
    frame, beats = stream(64, 8)
    del beats[32 + 21:32 + 32]
    beats[32 + 20] = (beats[32 + 20][0], False, True, False)
    result = model.repair_stream(beats, 64, 8)
    expected = frame.copy()
    expected[1, 42:] = 0
    assert result.line_error and not result.frame_error
    assert np.array_equal(result.frames[0].pixels, expected)


def test_long_line_is_cut():
    frame, beats = stream(64, 8)
    extra = [(0xABCABC, False, False, False)] * 5 + [(0xABCABC, False, True, False)]
    beats[32 + 31] = (beats[32 + 31][0], False, False, False)
    beats[32 + 32:32 + 32] = extra
    result = model.repair_stream(beats, 64, 8)
    assert result.line_error and not result.frame_error
    assert np.array_equal(result.frames[0].pixels, frame)


def test_short_frame_is_completed():
    frame, beats = stream(64, 8)
    second, more = stream(64, 8, on=True, seed=1)
    result = model.repair_stream(beats[:5 * 32 + 7] + more, 64, 8)
    expected = frame.copy()
    expected[5, 14:] = 0
    expected[6:] = 0
    assert result.frame_error
    assert result.frames[0].frame_error and not result.frames[1].frame_error
    assert np.array_equal(result.frames[0].pixels, expected)
    assert np.array_equal(result.frames[1].pixels, second)


def test_long_frame_drops_extra_pairs():
    frame, beats = stream(64, 8)
    second, more = stream(64, 8, on=True, seed=1)
    extra = [(0x123123, False, index % 32 == 31, False) for index in range(40)]
    result = model.repair_stream(beats + extra + more, 64, 8)
    assert result.frame_error and not result.line_error
    assert [repaired.frame_error for repaired in result.frames] == [False, False]
    assert np.array_equal(result.frames[0].pixels, frame)
    assert np.array_equal(result.frames[1].pixels, second)


def test_pairs_before_start_and_while_disabled_are_dropped():
    frame, beats = stream(64, 8)
    second, more = stream(64, 8, seed=1)
    leading = [(0x111111, False, False, False)] * 10
    result = model.repair_stream(leading + beats + more, 64, 8, enable=[False, True])
    assert len(result.frames) == 1
    assert np.array_equal(result.frames[0].pixels, second)
    assert not result.line_error and not result.frame_error


# Committed cases

def test_committed_cases_are_current(tmp_path):
    gen_cases.write_cases(list(gen_cases.BUILDERS), tmp_path)
    for name in gen_cases.BUILDERS:
        fresh = sorted(path.name for path in (tmp_path / name).iterdir())
        assert fresh == sorted(path.name for path in (gen_cases.CASES / name).iterdir()), name
        for file_name in fresh:
            committed = (gen_cases.CASES / name / file_name).read_bytes()
            assert (tmp_path / name / file_name).read_bytes() == committed, f"{name}/{file_name}"
