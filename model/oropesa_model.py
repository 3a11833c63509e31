"""Bit-exact reference model of the Oropesa-ISP block.

Off frames give RGB beats, the raw image and the binned luma image. On frames
are searched against the reference off frame and differenced to IR beats.
"""

from dataclasses import dataclass, field

import numpy as np

# Planes and sensor pattern
R, G, B, IR = 0, 1, 2, 3

PATTERN = np.array([
    [B, G, R, G],
    [G, IR, G, IR],
    [R, G, B, G],
    [G, IR, G, IR],
], dtype=np.int8)

# Motion search
BLOCK_WIDTH = 16
BLOCK_HEIGHT = 4
SEARCH_DX = tuple(range(-10, 10))
SEARCH_DY = tuple(range(-2, 2))
CENTER_X_LIMIT = 32

# Raw block fetched for one search block
TILE_WIDTH = 32
TILE_HEIGHT = 8

PIXEL_MASK = 0xFFF

# Window offsets of each interpolation group
HORIZONTAL_OFFSETS = ((-2, 0), (-1, 0), (1, 0), (2, 0))
VERTICAL_OFFSETS = ((0, -2), (0, -1), (0, 1), (0, 2))
DIAGONAL_OFFSETS = ((-1, -1), (1, -1), (-1, 1), (1, 1))

# Shift that turns a sum of 1, 2 or 4 values into their mean
MEAN_SHIFT = np.array([0, 0, 1, -1, 2], dtype=np.int32)


def check_geometry(width, height):
    if width % 32 or not 64 <= width <= 1600:
        raise ValueError(f"width {width} is not a multiple of 32 in 64..1600")
    if height % 4 or not 8 <= height <= 2044:
        raise ValueError(f"height {height} is not a multiple of 4 in 8..2044")


def split_coef(coef):
    return coef & 0xFF, (coef >> 8) & 0xFF, (coef >> 16) & 0xFF


def color_map(width, height):
    rows = np.arange(height) % 4
    columns = np.arange(width) % 4
    return PATTERN[rows[:, None], columns[None, :]]


def mirror(index, size):
    index = np.asarray(index)
    index = np.where(index < 0, -index, index)
    return np.where(index >= size, 2 * (size - 1) - index, index)


# Off frame: interpolation and crosstalk

def interpolate(frame):
    """Estimates of R, G, B and IR at every pixel, shape (4, H, W)."""
    height, width = frame.shape
    rows = mirror(np.arange(-2, height + 2), height)
    columns = mirror(np.arange(-2, width + 2), width)
    values = frame.astype(np.int32)[np.ix_(rows, columns)]
    colors = color_map(width, height)[np.ix_(rows, columns)]

    def at(array, dx, dy):
        return array[2 + dy:2 + dy + height, 2 + dx:2 + dx + width]

    gh = np.abs(at(values, -1, 0) - at(values, 1, 0)) + np.abs(at(values, -2, 0) - at(values, 2, 0))
    gv = np.abs(at(values, 0, -1) - at(values, 0, 1)) + np.abs(at(values, 0, -2) - at(values, 0, 2))
    centre = at(values, 0, 0)
    centre_color = at(colors, 0, 0)

    def group_mean(offsets, plane):
        total = np.zeros((height, width), dtype=np.int32)
        count = np.zeros((height, width), dtype=np.int32)
        for dx, dy in offsets:
            match = at(colors, dx, dy) == plane
            total += np.where(match, at(values, dx, dy), 0)
            count += match
        if np.any(count == 3):
            raise AssertionError("interpolation group of three values")
        return total >> MEAN_SHIFT[count], count

    estimates = np.empty((4, height, width), dtype=np.int32)
    for plane in (R, G, B, IR):
        mean_h, count_h = group_mean(HORIZONTAL_OFFSETS, plane)
        mean_v, count_v = group_mean(VERTICAL_OFFSETS, plane)
        mean_d, count_d = group_mean(DIAGONAL_OFFSETS, plane)

        directed = np.where(gh < gv, mean_h, np.where(gv < gh, mean_v, (mean_h + mean_v) >> 1))
        has_h = count_h > 0
        has_v = count_v > 0

        estimate = np.where(count_d > 0, mean_d, centre)
        estimate = np.where(has_h & ~has_v, mean_h, estimate)
        estimate = np.where(has_v & ~has_h, mean_v, estimate)
        estimate = np.where(has_h & has_v, directed, estimate)
        estimate = np.where(centre_color == plane, centre, estimate)
        estimates[plane] = estimate
    return estimates


def remove_crosstalk(color, infrared, k):
    """12-bit estimate less k/256 of the IR estimate, clamped at 0."""
    color = np.asarray(color, dtype=np.int64)
    infrared = np.asarray(infrared, dtype=np.int64)
    return np.maximum(0, color - ((k * infrared) >> 8))


def demosaic(frame, coef):
    """10-bit R, G and B planes of an off frame, shape (3, H, W)."""
    estimates = interpolate(frame)
    gains = split_coef(coef)
    planes = np.empty((3, *frame.shape), dtype=np.int64)
    for plane in (R, G, B):
        planes[plane] = remove_crosstalk(estimates[plane], estimates[IR], gains[plane]) >> 2
    return planes


def pack_rgb(planes):
    """rgb_data beats in raster order: {R, G, B} of the even column in bits 29:0."""
    pixels = (planes[R] << 20) | (planes[G] << 10) | planes[B]
    pixels = pixels.astype(np.uint64).reshape(-1, 2)
    return pixels[:, 0] | (pixels[:, 1] << np.uint64(30))


# Off frame: memory images

def raw_image(frame):
    return frame.astype("<u2").tobytes()


def binned_luma(frame):
    values = frame.astype(np.int32)
    total = values[0::2, 0::2] + values[0::2, 1::2] + values[1::2, 0::2] + values[1::2, 1::2]
    return (total >> 6).astype(np.uint8)


def pack_words(data):
    """Bytes as little-endian 64-bit words."""
    return np.frombuffer(bytes(data), dtype="<u8").astype(np.uint64)


# On frame: motion search

def phase_clamp(index, size):
    """Reference index outside 0..size-1 taken from the nearest edge pixel of the same phase."""
    index = np.asarray(index)
    index = np.where(index < 0, index % 2, index)
    return np.where(index >= size, size - 2 + index % 2, index)


def candidates(left_vector):
    """The 80 candidates in evaluation order, centre first."""
    centre = (int(np.clip(left_vector[0], -CENTER_X_LIMIT, CENTER_X_LIMIT)), left_vector[1])
    order = [centre]
    for dy in SEARCH_DY:
        for dx in SEARCH_DX:
            vector = (centre[0] + dx, dy)
            if vector != centre:
                order.append(vector)
    return order


# Value of the ID register in each revision (interface specification, Registers): the revision field, bits 7:0,
# tells the late change's selection rule apart from the base's.
BLOCK_ID = {False: 0x4F490100, True: 0x4F490101}


def block_id(late_change):
    return BLOCK_ID[late_change]


def threshold(centre_sad, late_change):
    if late_change:
        return centre_sad - centre_sad // 8
    return centre_sad


def select_winner(sad, left_vector, late_change):
    """Best-register walk over the candidates; sad maps a vector to its SAD."""
    order = candidates(left_vector)
    best_vector = order[0]
    best_value = threshold(sad[best_vector], late_change)
    for vector in order[1:]:
        if sad[vector] < best_value:
            best_vector = vector
            best_value = sad[vector]
    return best_vector


def choose(sads, centre_x, centre_y, late_change):
    """select_winner for many blocks at once; sads has shape (N, 4, 20), dy major."""
    count = sads.shape[0]
    flat = sads.reshape(count, -1)
    centre_sad = flat[np.arange(count), (centre_y - SEARCH_DY[0]) * len(SEARCH_DX) - SEARCH_DX[0]]
    limit = centre_sad - centre_sad // 8 if late_change else centre_sad
    first_min = flat.argmin(axis=1)
    take = flat[np.arange(count), first_min] < limit
    vx = np.where(take, centre_x + first_min % len(SEARCH_DX) + SEARCH_DX[0], centre_x)
    vy = np.where(take, first_min // len(SEARCH_DX) + SEARCH_DY[0], centre_y)
    return vx, vy


def band_groups(height):
    """(first band, band count, binned rows) for the full bands and the short one."""
    binned_rows = height // 2
    full = binned_rows // BLOCK_HEIGHT
    groups = []
    if full:
        groups.append((0, full, BLOCK_HEIGHT))
    if binned_rows % BLOCK_HEIGHT:
        groups.append((full, 1, binned_rows % BLOCK_HEIGHT))
    return groups


def search(on_luma, ref_luma, late_change=False):
    """Winning vectors of every block, shape (bands, blocks, 2) as (vx, vy)."""
    rows, columns = on_luma.shape
    ref_rows, ref_columns = ref_luma.shape
    margin = 64
    row_index = phase_clamp(np.arange(-margin, rows + margin), ref_rows)
    column_index = phase_clamp(np.arange(-margin, columns + margin), ref_columns)
    padded = ref_luma.astype(np.int32)[np.ix_(row_index, column_index)]
    block_luma = on_luma.astype(np.int32)

    blocks = columns // BLOCK_WIDTH
    bands = sum(group[1] for group in band_groups(2 * rows))
    vectors = np.zeros((bands, blocks, 2), dtype=np.int32)
    window_width = BLOCK_WIDTH + len(SEARCH_DX) - 1

    for first_band, band_count, block_rows in band_groups(2 * rows):
        bands_here = np.arange(first_band, first_band + band_count)
        top = BLOCK_HEIGHT * bands_here
        left_x = np.zeros(band_count, dtype=np.int32)
        left_y = np.zeros(band_count, dtype=np.int32)
        block_rows_index = top[:, None] + np.arange(block_rows)[None, :]
        window_rows_index = top[:, None] + SEARCH_DY[0] + np.arange(block_rows + len(SEARCH_DY) - 1)[None, :]

        for k in range(blocks):
            centre_x = np.clip(left_x, -CENTER_X_LIMIT, CENTER_X_LIMIT)
            block = block_luma[block_rows_index, BLOCK_WIDTH * k:BLOCK_WIDTH * (k + 1)]
            window_columns = BLOCK_WIDTH * k + centre_x[:, None] + SEARCH_DX[0] + np.arange(window_width)[None, :]
            window = padded[(window_rows_index + margin)[:, :, None], (window_columns + margin)[:, None, :]]
            views = np.lib.stride_tricks.sliding_window_view(window, (block_rows, BLOCK_WIDTH), axis=(1, 2))
            sads = np.abs(views - block[:, None, None, :, :]).sum(axis=(3, 4))
            left_x, left_y = choose(sads, centre_x, left_y, late_change)
            vectors[bands_here, k, 0] = left_x
            vectors[bands_here, k, 1] = left_y
    return vectors


# On frame: fetch and difference

def rnd(value):
    """Halves rounded away from zero: sign(v) * ((|v| + 1) >> 1)."""
    value = np.asarray(value)
    return np.sign(value) * ((np.abs(value) + 1) >> 1)


def fetch_origin(band, block, vector, width, height, block_height=TILE_HEIGHT):
    """Top-left raw pixel (X, Y) of the fetched reference block."""
    x = np.clip(TILE_WIDTH * np.asarray(block) + 4 * rnd(vector[0]), 0, width - TILE_WIDTH)
    y = np.clip(TILE_HEIGHT * np.asarray(band) + 4 * rnd(vector[1]), 0, height - block_height)
    return x, y


def difference(on_frame, ref_frame, vectors):
    """IR pixels in output order (blocks in band order, each row by row) and the fetch origins."""
    height, width = on_frame.shape
    if ref_frame is not None and ref_frame.shape != on_frame.shape:
        raise ValueError("on frame and reference differ in geometry")
    blocks = width // TILE_WIDTH
    pieces = []
    origins = np.zeros(vectors.shape, dtype=np.int32)
    on_values = on_frame.astype(np.int32)
    for first_band, band_count, block_rows in band_groups(height):
        tile_height = 2 * block_rows
        bands_here = np.arange(first_band, first_band + band_count)
        band_grid, block_grid = np.meshgrid(bands_here, np.arange(blocks), indexing="ij")
        rows = np.arange(tile_height)[None, None, :, None]
        columns = np.arange(TILE_WIDTH)[None, None, None, :]
        on_rows = TILE_HEIGHT * band_grid[:, :, None, None] + rows
        on_columns = TILE_WIDTH * block_grid[:, :, None, None] + columns
        on_tile = on_values[on_rows, on_columns]
        if ref_frame is None:
            off_tile = 0
        else:
            group_vectors = vectors[bands_here]
            x, y = fetch_origin(band_grid, block_grid, (group_vectors[..., 0], group_vectors[..., 1]),
                                width, height, tile_height)
            origins[bands_here, :, 0] = x
            origins[bands_here, :, 1] = y
            off_tile = ref_frame.astype(np.int32)[y[:, :, None, None] + rows, x[:, :, None, None] + columns]
        pieces.append(np.maximum(0, on_tile - off_tile).reshape(-1))
    return np.concatenate(pieces), origins


def pack_pairs(pixels):
    """Two 12-bit pixels a beat, the even column in bits 11:0."""
    pairs = np.asarray(pixels, dtype=np.uint32).reshape(-1, 2)
    return pairs[:, 0] | (pairs[:, 1] << 12)


# Frame sequence

@dataclass
class Reference:
    frame: np.ndarray
    luma: np.ndarray
    raw_base: int
    luma_base: int


@dataclass
class OffResult:
    rgb: np.ndarray
    raw: bytes
    luma: bytes
    raw_base: int
    luma_base: int
    became_reference: bool


@dataclass
class OnResult:
    vectors: np.ndarray
    origins: np.ndarray
    ir: np.ndarray
    no_reference: bool


@dataclass
class BlockModel:
    """Frame-by-frame model of the block with its reference state."""
    late_change: bool = False
    reference: Reference = None

    @property
    def block_id(self):
        return block_id(self.late_change)

    def reset(self):
        self.reference = None

    def off_frame(self, frame, coef, raw_base=0, luma_base=0, frame_error=False, write_error=False):
        check_geometry(frame.shape[1], frame.shape[0])
        self.reference = None
        luma = binned_luma(frame)
        result = OffResult(rgb=pack_rgb(demosaic(frame, coef)), raw=raw_image(frame), luma=luma.tobytes(),
                           raw_base=raw_base, luma_base=luma_base,
                           became_reference=not (frame_error or write_error))
        if result.became_reference:
            self.reference = Reference(frame.copy(), luma, raw_base, luma_base)
        return result

    def on_frame(self, frame):
        height, width = frame.shape
        check_geometry(width, height)
        bands = sum(group[1] for group in band_groups(height))
        if self.reference is None or self.reference.frame.shape != frame.shape:
            vectors = np.zeros((bands, width // TILE_WIDTH, 2), dtype=np.int32)
            ir, origins = difference(frame, None, vectors)
            return OnResult(vectors, origins, pack_pairs(ir), True)
        vectors = search(binned_luma(frame), self.reference.luma, self.late_change)
        ir, origins = difference(frame, self.reference.frame, vectors)
        return OnResult(vectors, origins, pack_pairs(ir), False)

    def run(self, frames, coef, raw_base=0, luma_base=0):
        """Results of a list of RepairedFrame (or (on, pixels) pairs) in order."""
        results = []
        for frame in frames:
            if isinstance(frame, tuple):
                frame = RepairedFrame(on=frame[0], pixels=frame[1])
            if frame.on:
                results.append(self.on_frame(frame.pixels))
            else:
                results.append(self.off_frame(frame.pixels, coef, raw_base, luma_base, frame.frame_error))
        return results


# Input stream and its repair

@dataclass
class RepairedFrame:
    on: bool
    pixels: np.ndarray
    frame_error: bool = False
    line_error: bool = False


@dataclass
class RepairResult:
    frames: list = field(default_factory=list)
    line_error: bool = False
    frame_error: bool = False


def frame_stream(frame, on):
    """Input beats (pix_data, pix_sof, pix_eol, pix_emitter_on) of one clean frame."""
    height, width = frame.shape
    data = pack_pairs(frame)
    beats = []
    for index, value in enumerate(data.tolist()):
        beats.append((value, index == 0, (index + 1) % (width // 2) == 0, on))
    return beats


def repair_stream(beats, width, height, enable=True):
    """Frames as the input stage passes them on, with the errors it flags.

    enable is CTRL.ENABLE, a bool or one value for each pix_sof in turn. A frame
    still open when the beats run out is not returned, because it waits for input.
    """
    pairs_per_line = width // 2
    result = RepairResult()
    frame = None
    line = []
    lines = []
    dropping_line = False
    starts = 0

    def finish_line():
        nonlocal line
        padded = line + [0] * (pairs_per_line - len(line))
        lines.append(padded)
        line = []

    def close_frame():
        pairs = np.array(lines, dtype=np.uint32).reshape(-1)
        pixels = np.empty(2 * pairs.size, dtype=np.uint16)
        pixels[0::2] = pairs & PIXEL_MASK
        pixels[1::2] = (pairs >> 12) & PIXEL_MASK
        frame.pixels = pixels.reshape(height, width)
        result.frames.append(frame)

    for data, sof, eol, on in beats:
        if sof:
            if frame is not None and len(lines) < height:
                if line:
                    frame.line_error = True
                    result.line_error = True
                    finish_line()
                while len(lines) < height:
                    finish_line()
                frame.frame_error = True
                result.frame_error = True
                close_frame()
            enabled = enable if isinstance(enable, bool) else bool(enable[starts])
            starts += 1
            dropping_line = False
            frame = RepairedFrame(on=bool(on), pixels=None) if enabled else None
            lines = []
            line = []

        if frame is None:
            continue

        if dropping_line:
            dropping_line = not eol
            continue

        if len(lines) == height:
            result.frame_error = True
            continue

        line.append(data)
        if eol or len(line) == pairs_per_line:
            if not eol or len(line) < pairs_per_line:
                frame.line_error = True
                result.line_error = True
            dropping_line = not eol
            finish_line()
            if len(lines) == height:
                close_frame()
    return result
