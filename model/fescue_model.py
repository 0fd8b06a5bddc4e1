# ============================================================================
# fescue_model.py : bit-exact reference model of Fescue-DFM
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

TILE = 96
MARGIN = 4
TILE_PAIRS = 48

# Handover of a tile's final sums, in advances after the input pair that
# completes the window of its last measured pair
HANDOVER_FIRST = 22
HANDOVER_LAST = 32
MIN_FRAME_GAP = 128
PROFILE_LENGTH = 9
STORE_WORDS = 512

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REG_ID = 0x000
REG_STATUS = 0x004
REG_IRQ_ENABLE = 0x008
REG_COMMIT = 0x00C
REG_FRAME_SIZE = 0x010
REG_EDGE = 0x014
REG_DRIFT = 0x018
REG_DRIFT_LIMIT = 0x01C
REG_BLUR = 0x020
REG_WEIGHT_A = 0x024
REG_WEIGHT_B = 0x028
REG_BAND = 0x040
REG_BASE_INDEX = 0x080
REG_BASE_WDATA = 0x084
REG_BASE_CMD = 0x088
REG_BASE_RDATA_LO = 0x08C
REG_BASE_RDATA_HI = 0x090

MAX_BANDS = 5

STATUS_DRIFT = 1 << 0
STATUS_BLUR = 1 << 1
STATUS_ERR_GAP = 1 << 2
STATUS_ERR_SOF = 1 << 3
STATUS_ERR_LINE = 1 << 4
STATUS_OVERFLOW = 1 << 5

ERROR_BITS = {
    "ERR_GAP": STATUS_ERR_GAP,
    "ERR_SOF": STATUS_ERR_SOF,
    "ERR_LINE": STATUS_ERR_LINE,
}


def band_register(band, half):
    return REG_BAND + 8 * band + 4 * half


STAGING_MASKS = {
    REG_FRAME_SIZE:  0x00001F1F,
    REG_EDGE:        0x00FF7FFF,
    REG_DRIFT:       0x00000007,
    REG_DRIFT_LIMIT: 0x7FFF7FFF,
    REG_BLUR:        0x000F01FF,
    REG_WEIGHT_A:    0xFFFFFFFF,
    REG_WEIGHT_B:    0x000000FF,
}
for _band in range(MAX_BANDS):
    STAGING_MASKS[band_register(_band, 0)] = 0x03FF03FF
    STAGING_MASKS[band_register(_band, 1)] = 0x03FF03FF

STAGING_DEFAULTS = {address: 0 for address in STAGING_MASKS}
STAGING_DEFAULTS.update({
    REG_FRAME_SIZE:  (2 << 8) | 4,
    REG_EDGE:        (16 << 16) | 512,
    REG_DRIFT:       3,
    REG_DRIFT_LIMIT: (0x7FFF << 16) | 0x7FFF,
    REG_BLUR:        (1 << 16) | 0,
})

OTHER_REGISTERS = (REG_ID, REG_STATUS, REG_IRQ_ENABLE, REG_COMMIT,
                   REG_BASE_INDEX, REG_BASE_WDATA, REG_BASE_CMD,
                   REG_BASE_RDATA_LO, REG_BASE_RDATA_HI)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


@dataclass(frozen=True)
class Config:
    band_count: int
    tiles_x: int
    tiles_y: int
    edge_threshold: int
    offset_limit: int
    gain_shift: int
    sharp_limit: int
    width_limit: int
    blur_tiles: int
    blur_frames: int
    weights: tuple
    coefficients: tuple

    @property
    def width(self):
        return TILE * self.tiles_x

    @property
    def height(self):
        return TILE * self.tiles_y

    @property
    def pairs_per_line(self):
        return self.width // 2


def decode_config(registers, band_count):
    if not 1 <= band_count <= MAX_BANDS:
        raise ValueError(f"BAND_COUNT {band_count} outside 1 to {MAX_BANDS}")
    regs = dict(STAGING_DEFAULTS)
    for address, value in registers.items():
        if address in STAGING_MASKS:
            regs[address] = value & STAGING_MASKS[address]

    frame_size = regs[REG_FRAME_SIZE]
    edge = regs[REG_EDGE]
    limits = regs[REG_DRIFT_LIMIT]
    blur = regs[REG_BLUR]
    weight_word = regs[REG_WEIGHT_A] | (regs[REG_WEIGHT_B] << 32)
    weights = tuple((weight_word >> (8 * b)) & 0xFF for b in range(MAX_BANDS))

    coefficients = []
    for b in range(MAX_BANDS):
        if b < band_count:
            low = regs[band_register(b, 0)]
            high = regs[band_register(b, 1)]
            taps = (signed(low, 10), signed(low >> 16, 10),
                    signed(high, 10), signed(high >> 16, 10))
        else:
            taps = (0, 0, 0, 0)
        coefficients.append(taps)

    return Config(
        band_count=band_count,
        tiles_x=frame_size & 0x1F,
        tiles_y=(frame_size >> 8) & 0x1F,
        edge_threshold=edge & 0x7FFF,
        offset_limit=(edge >> 16) & 0xFF,
        gain_shift=regs[REG_DRIFT] & 0x7,
        sharp_limit=limits & 0x7FFF,
        width_limit=(limits >> 16) & 0x7FFF,
        blur_tiles=blur & 0x1FF,
        blur_frames=(blur >> 16) & 0xF,
        weights=weights,
        coefficients=tuple(coefficients),
    )


def frame_size_valid(value):
    tiles_x = value & 0x1F
    tiles_y = (value >> 8) & 0x1F
    return 4 <= tiles_x <= 20 and 2 <= tiles_y <= 16


def symmetric_kernel(coefficients):
    k0, k1, k2, k3 = coefficients
    return (k3, k2, k1, k0, k1, k2, k3)


# ----------------------------------------------------------------------------
# Per-pixel measures on whole frames
# ----------------------------------------------------------------------------

def neighbour(array, dy, dx):
    """Return b with b[y, x] = array[y + dy, x + dx], zero outside."""
    result = np.zeros_like(array)
    height, width = array.shape
    ys = slice(max(0, -dy), min(height, height - dy))
    xs = slice(max(0, -dx), min(width, width - dx))
    ys_from = slice(max(0, dy), min(height, height + dy))
    xs_from = slice(max(0, dx), min(width, width + dx))
    result[ys, xs] = array[ys_from, xs_from]
    return result


def measured_mask(height, width):
    mask = np.zeros((height, width), dtype=bool)
    mask[MARGIN:height - MARGIN, MARGIN:width - MARGIN] = True
    return mask


def sobel(luma):
    """Full-precision gx and gy, zero on the one-pixel border."""
    y = np.asarray(luma, dtype=np.int64)
    gx = np.zeros_like(y)
    gy = np.zeros_like(y)
    gx[1:-1, 1:-1] = (y[:-2, 2:] + 2 * y[1:-1, 2:] + y[2:, 2:]
                      - y[:-2, :-2] - 2 * y[1:-1, :-2] - y[2:, :-2])
    gy[1:-1, 1:-1] = (y[2:, :-2] + 2 * y[2:, 1:-1] + y[2:, 2:]
                      - y[:-2, :-2] - 2 * y[:-2, 1:-1] - y[:-2, 2:])
    return gx, gy


def gradient_energy(gx, gy):
    gx12 = np.asarray(gx, dtype=np.int64) >> 3
    gy12 = np.asarray(gy, dtype=np.int64) >> 3
    return gx12 * gx12 + gy12 * gy12


def band_output(luma, coefficients):
    """Fb of one band, zero within three pixels of the border."""
    y = np.asarray(luma, dtype=np.int64)
    height, width = y.shape
    taps = symmetric_kernel(coefficients)

    vertical = np.zeros_like(y)
    for j, tap in enumerate(taps):
        vertical[3:height - 3] += tap * y[j:height - 6 + j]
    vertical >>= 9

    horizontal = np.zeros_like(y)
    for i, tap in enumerate(taps):
        horizontal[:, 3:width - 3] += tap * vertical[:, i:width - 6 + i]

    return np.clip(horizontal >> 9, -2048, 2047)


def band_energy(output):
    output = np.asarray(output, dtype=np.int64)
    return output * output


def parabolic_offset(m_minus, m0, m_plus):
    n = m_plus - m_minus
    d = 2 * m0 - m_minus - m_plus
    return np.sign(n) * ((8 * np.abs(n)) // d)


def crossing_position(rise, level):
    """Crossing of level in rows of the oriented profile rise = U[0..8]."""
    above = rise[:, 1:] > level[:, None]
    upper = np.argmax(above, axis=1) + 1
    lower = upper - 1
    u_lower = np.take_along_axis(rise, lower[:, None], axis=1)[:, 0]
    u_upper = np.take_along_axis(rise, upper[:, None], axis=1)[:, 0]
    step = np.where(u_upper > u_lower, u_upper - u_lower, 1)
    return 16 * lower + (16 * (level - u_lower)) // step


@dataclass
class EdgeMeasures:
    orientation: np.ndarray   # 0 none, 1 horizontal class, 2 vertical class
    candidate: np.ndarray
    offset: np.ndarray        # q
    pos10: np.ndarray
    pos90: np.ndarray
    width: np.ndarray
    error: np.ndarray         # e
    hit: np.ndarray


ORIENT_NONE = 0
ORIENT_H = 1
ORIENT_V = 2


def edge_measures(luma, qualifier, gx, gy, edge_threshold, offset_limit):
    y = np.asarray(luma, dtype=np.int64)
    height, width = y.shape
    bad = (np.asarray(qualifier, dtype=np.int64) & 0x3) != 0
    ax = np.abs(gx)
    ay = np.abs(gy)

    # Disqualification and orientation class
    bad_near = np.zeros_like(bad)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            bad_near |= neighbour(bad, dy, dx)
    horizontal = ax >= 2 * ay
    vertical = ~horizontal & (ay >= 2 * ax)
    orientation = np.where(horizontal, ORIENT_H,
                           np.where(vertical, ORIENT_V, ORIENT_NONE))
    orientation = np.where(measured_mask(height, width), orientation,
                           ORIENT_NONE)

    # Non-maximum suppression
    m0 = np.where(horizontal, ax, ay)
    m_minus = np.where(horizontal, neighbour(ax, 0, -1), neighbour(ay, -1, 0))
    m_plus = np.where(horizontal, neighbour(ax, 0, 1), neighbour(ay, 1, 0))
    candidate = ((orientation != ORIENT_NONE) & ~bad_near
                 & (m0 >= edge_threshold) & (m0 > m_minus) & (m0 >= m_plus))

    result = EdgeMeasures(
        orientation=orientation,
        candidate=candidate,
        offset=np.zeros_like(y),
        pos10=np.zeros_like(y),
        pos90=np.zeros_like(y),
        width=np.zeros_like(y),
        error=np.zeros_like(y),
        hit=np.zeros_like(bad),
    )
    rows, cols = np.nonzero(candidate)
    if rows.size == 0:
        return result

    # Sub-pixel peak
    q = parabolic_offset(m_minus[rows, cols], m0[rows, cols],
                         m_plus[rows, cols])

    # Oriented profile
    k = np.arange(PROFILE_LENGTH) - MARGIN
    across_x = (orientation[rows, cols] == ORIENT_H)[:, None]
    sample_rows = np.where(across_x, rows[:, None], rows[:, None] + k)
    sample_cols = np.where(across_x, cols[:, None] + k, cols[:, None])
    profile = y[sample_rows, sample_cols]
    rising = profile[:, -1] >= profile[:, 0]
    oriented = np.where(rising[:, None], profile, profile[:, ::-1])
    direction = np.where(rising, 1, -1)

    # Crossings and width
    span = oriented[:, -1] - oriented[:, 0]
    scaled = 10 * (oriented - oriented[:, :1])
    pos10 = crossing_position(scaled, span)
    pos90 = crossing_position(scaled, 9 * span)
    measurable = span >= 1
    pos10 = np.where(measurable, pos10, 0)
    pos90 = np.where(measurable, pos90, 0)
    centre = 64 + direction * q
    error = np.where(measurable, pos10 + pos90 - 2 * centre, 0)
    hit = measurable & (np.abs(error) <= 2 * offset_limit)

    result.offset[rows, cols] = q
    result.pos10[rows, cols] = pos10
    result.pos90[rows, cols] = pos90
    result.width[rows, cols] = pos90 - pos10
    result.error[rows, cols] = error
    result.hit[rows, cols] = hit
    return result


@dataclass
class FrameMeasures:
    measured: np.ndarray
    gx: np.ndarray
    gy: np.ndarray
    grad_energy: np.ndarray
    band_outputs: list
    band_energies: list
    edges: EdgeMeasures


def frame_measures(luma, qualifier, config):
    luma = np.asarray(luma, dtype=np.int64)
    qualifier = np.asarray(qualifier, dtype=np.int64)
    gx, gy = sobel(luma)
    outputs = [band_output(luma, config.coefficients[b])
               for b in range(MAX_BANDS)]
    return FrameMeasures(
        measured=measured_mask(*luma.shape),
        gx=gx,
        gy=gy,
        grad_energy=gradient_energy(gx, gy),
        band_outputs=outputs,
        band_energies=[band_energy(output) for output in outputs],
        edges=edge_measures(luma, qualifier, gx, gy, config.edge_threshold,
                            config.offset_limit),
    )


# ----------------------------------------------------------------------------
# Per-pixel measures from one 9x9 window
# ----------------------------------------------------------------------------

def pixel_measures(luma, qualifier, config):
    """Measures of the centre pixel of a 9x9 window indexed [row][column].

    Row r is line y - 4 + r and column c is pixel x - 4 + c, as in the
    window register. Written with Python integers, apart from the frame
    code, so that each checks the other.
    """
    def pixel(dx, dy):
        return int(luma[MARGIN + dy][MARGIN + dx])

    def gradients(cx, cy):
        gx = (pixel(cx + 1, cy - 1) + 2 * pixel(cx + 1, cy) + pixel(cx + 1, cy + 1)
              - pixel(cx - 1, cy - 1) - 2 * pixel(cx - 1, cy) - pixel(cx - 1, cy + 1))
        gy = (pixel(cx - 1, cy + 1) + 2 * pixel(cx, cy + 1) + pixel(cx + 1, cy + 1)
              - pixel(cx - 1, cy - 1) - 2 * pixel(cx, cy - 1) - pixel(cx + 1, cy - 1))
        return gx, gy

    gx, gy = gradients(0, 0)
    energy = (gx >> 3) ** 2 + (gy >> 3) ** 2

    # Band filters
    outputs = []
    for b in range(MAX_BANDS):
        taps = symmetric_kernel(config.coefficients[b])
        column_sums = []
        for u in range(-3, 4):
            v = sum(taps[j + 3] * pixel(u, j) for j in range(-3, 4))
            column_sums.append(v >> 9)
        h = sum(taps[i] * column_sums[i] for i in range(7))
        outputs.append(clamp(h >> 9, -2048, 2047))

    result = {
        "gx": gx,
        "gy": gy,
        "grad_energy": energy,
        "band_outputs": outputs,
        "band_energies": [f * f for f in outputs],
        "orientation": ORIENT_NONE,
        "candidate": False,
        "offset": 0,
        "pos10": 0,
        "pos90": 0,
        "width": 0,
        "error": 0,
        "hit": False,
    }

    # Edge class and suppression
    ax, ay = abs(gx), abs(gy)
    if ax >= 2 * ay:
        result["orientation"] = ORIENT_H
        m_minus = abs(gradients(-1, 0)[0])
        m_plus = abs(gradients(1, 0)[0])
        m0 = ax
        profile = [pixel(k - MARGIN, 0) for k in range(PROFILE_LENGTH)]
    elif ay >= 2 * ax:
        result["orientation"] = ORIENT_V
        m_minus = abs(gradients(0, -1)[1])
        m_plus = abs(gradients(0, 1)[1])
        m0 = ay
        profile = [pixel(0, k - MARGIN) for k in range(PROFILE_LENGTH)]
    else:
        return result

    clean = all((int(qualifier[MARGIN + dy][MARGIN + dx]) & 0x3) == 0
                for dy in (-1, 0, 1) for dx in (-1, 0, 1))
    if not (clean and m0 >= config.edge_threshold
            and m0 > m_minus and m0 >= m_plus):
        return result
    result["candidate"] = True

    n = m_plus - m_minus
    d = 2 * m0 - m_minus - m_plus
    q = (8 * abs(n)) // d
    q = -q if n < 0 else q
    result["offset"] = q

    # Profile crossings
    if profile[8] >= profile[0]:
        rise, direction = profile, 1
    else:
        rise, direction = profile[::-1], -1
    span = rise[8] - rise[0]
    if span < 1:
        return result
    scaled = [10 * (s - rise[0]) for s in rise]

    def position(level):
        upper = next(j for j in range(1, PROFILE_LENGTH) if scaled[j] > level)
        lower = upper - 1
        step = scaled[upper] - scaled[lower]
        return 16 * lower + (16 * (level - scaled[lower])) // step

    pos10 = position(span)
    pos90 = position(9 * span)
    error = pos10 + pos90 - 2 * (64 + direction * q)
    result.update(pos10=pos10, pos90=pos90, width=pos90 - pos10, error=error,
                  hit=abs(error) <= 2 * config.offset_limit)
    return result


# ----------------------------------------------------------------------------
# Tile sums
# ----------------------------------------------------------------------------

SUM_FIELDS = (
    # name, low bit, width
    ("SUM_G", 0, 37),
    ("SUM_B0", 37, 36),
    ("SUM_B1", 73, 36),
    ("SUM_B2", 109, 36),
    ("SUM_B3", 145, 36),
    ("SUM_B4", 181, 36),
    ("PIXELS", 217, 14),
    ("EDGES", 231, 14),
    ("WIDTHS", 245, 21),
)


@dataclass(frozen=True)
class TileSums:
    sum_g: int
    sum_b: tuple
    pixels: int
    edges: int
    widths: int

    def fields(self):
        return (self.sum_g,) + tuple(self.sum_b) + (self.pixels, self.edges,
                                                    self.widths)

    def pack(self):
        vector = 0
        for (name, low, bits), value in zip(SUM_FIELDS, self.fields()):
            if not 0 <= value < (1 << bits):
                raise OverflowError(f"{name} = {value} exceeds {bits} bits")
            vector |= value << low
        return vector

    def words(self):
        vector = self.pack()
        return [(vector >> (64 * k)) & ((1 << 64) - 1) for k in range(5)]

    @classmethod
    def unpack(cls, vector):
        values = [(vector >> low) & ((1 << bits) - 1)
                  for _, low, bits in SUM_FIELDS]
        return cls(values[0], tuple(values[1:6]), values[6], values[7],
                   values[8])


def tile_sums(measures, config):
    """Sums of every tile as a dict (row, column) -> TileSums."""
    rows, cols = config.tiles_y, config.tiles_x
    mask = measures.measured

    def per_tile(values):
        values = np.where(mask, np.asarray(values, dtype=np.int64), 0)
        return values.reshape(rows, TILE, cols, TILE).sum(axis=(1, 3))

    sum_g = per_tile(measures.grad_energy)
    sum_b = [per_tile(energy) for energy in measures.band_energies]
    pixels = per_tile(np.ones(mask.shape, dtype=np.int64))
    hits = measures.edges.hit & mask
    edges = per_tile(hits)
    widths = per_tile(np.where(hits, measures.edges.width, 0))

    result = {}
    for row in range(rows):
        for col in range(cols):
            result[(row, col)] = TileSums(
                sum_g=int(sum_g[row, col]),
                sum_b=tuple(int(band[row, col]) for band in sum_b),
                pixels=int(pixels[row, col]),
                edges=int(edges[row, col]),
                widths=int(widths[row, col]),
            )
    return result


# ----------------------------------------------------------------------------
# Tile statistics
# ----------------------------------------------------------------------------

def frac16(a, b):
    if b == 0:
        return 0
    if a >= b:
        return 65535
    return (65536 * a) // b


def drift_update(drift, err, gain_shift):
    if gain_shift == 0:
        return err
    return drift + ((err - drift + (1 << (gain_shift - 1))) >> gain_shift)


@dataclass(frozen=True)
class TileResult:
    ratios: tuple
    mean_w: int
    sharp: int
    no_data: bool
    drift_s: int
    drift_w: int
    event: bool
    word: int


def tile_statistics(sums, config, word):
    """Ratios, SHARP, MEAN_W and the drift update against one store word."""
    ratios = tuple(frac16(sums.sum_b[b], sums.sum_g) for b in range(MAX_BANDS))
    mean_w = frac16(sums.widths, 128 * sums.edges)
    weighted = sum(config.weights[b] * ratios[b]
                   for b in range(config.band_count))
    sharp = min(65535, weighted // 256)
    no_data = sums.edges == 0 or sums.sum_g == 0

    base_s = word & 0xFFFF
    base_w = (word >> 16) & 0xFFFF
    drift_s = signed(word >> 32, 16)
    drift_w = signed(word >> 48, 16)
    event = False
    if not no_data:
        err_s = clamp(base_s - sharp, -32768, 32767)
        err_w = clamp(mean_w - base_w, -32768, 32767)
        drift_s = drift_update(drift_s, err_s, config.gain_shift)
        drift_w = drift_update(drift_w, err_w, config.gain_shift)
        event = drift_s > config.sharp_limit or \
            drift_w > config.width_limit
        word = ((drift_w & 0xFFFF) << 48) | ((drift_s & 0xFFFF) << 32) | \
            (word & 0xFFFFFFFF)
    return TileResult(ratios, mean_w, sharp, no_data, drift_s, drift_w, event,
                      word)


def report_records(result, frame_number, row, col, edges, pixels):
    r0 = ((int(result.event) << 61) | (int(result.no_data) << 60)
          | ((frame_number & 0xF) << 56) | ((row & 0xF) << 52)
          | ((col & 0x1F) << 47) | ((edges & 0x3FFF) << 32)
          | (result.mean_w << 16) | result.sharp)
    r1 = 0
    for b in range(4):
        r1 |= result.ratios[b] << (16 * b)
    r2 = ((2 << 62) | ((pixels & 0x3FFF) << 48)
          | ((result.drift_w & 0xFFFF) << 32)
          | ((result.drift_s & 0xFFFF) << 16) | result.ratios[4])
    return [r0, r1, r2]


def decode_record(kind_index, word):
    """Fields of record R0, R1 or R2 (kind_index 0, 1 or 2)."""
    if kind_index == 0:
        return {
            "kind": word >> 62,
            "event": (word >> 61) & 1,
            "no_data": (word >> 60) & 1,
            "frame": (word >> 56) & 0xF,
            "row": (word >> 52) & 0xF,
            "col": (word >> 47) & 0x1F,
            "zero": (word >> 46) & 1,
            "edges": (word >> 32) & 0x3FFF,
            "mean_w": (word >> 16) & 0xFFFF,
            "sharp": word & 0xFFFF,
        }
    if kind_index == 1:
        return {f"r{b}": (word >> (16 * b)) & 0xFFFF for b in range(4)}
    return {
        "kind": word >> 62,
        "pixels": (word >> 48) & 0x3FFF,
        "drift_w": signed(word >> 32, 16),
        "drift_s": signed(word >> 16, 16),
        "r4": word & 0xFFFF,
    }


def blur_update(run, zero_tiles, blur_tiles, blur_frames):
    if blur_tiles > 0 and zero_tiles >= blur_tiles:
        new_run = min(run + 1, 15)
    else:
        new_run = 0
    return new_run, (blur_frames > 0 and new_run != run and new_run == blur_frames)


def tile_index(row, col):
    return ((row & 0xF) << 5) | (col & 0x1F)


def last_measured_line(row, config):
    if row == config.tiles_y - 1:
        return config.height - 1 - MARGIN
    return TILE * row + TILE - 1


# ----------------------------------------------------------------------------
# Pixel pairs
# ----------------------------------------------------------------------------

def pair_word(data, sof, sol):
    return (data & 0xFFFFFFFF) | (int(bool(sof)) << 32) | (int(bool(sol)) << 33)


def split_pairs(words, height, width):
    """Luma and qualifier arrays from pair words in frame order."""
    data = np.asarray(words, dtype=np.uint64) & np.uint64(0xFFFFFFFF)
    pixels = np.empty(data.size * 2, dtype=np.int64)
    pixels[0::2] = (data & np.uint64(0xFFFF)).astype(np.int64)
    pixels[1::2] = (data >> np.uint64(16)).astype(np.int64)
    full = np.zeros(height * width, dtype=np.int64)
    full[:pixels.size] = pixels
    full = full.reshape(height, width)
    return full & 0xFFF, full >> 12


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class TimingDependent(ValueError):
    """The outcome depends on cycle timing that the stream does not fix."""


@dataclass
class FrameInProgress:
    number: int
    config: Config
    words: list = field(default_factory=list)


class FescueModel:
    """Register, input-stage and tile-statistics behaviour of the block.

    Records are assumed to be taken fast enough that no report is dropped,
    so OVERFLOW is never set here.
    """

    def __init__(self, band_count=4):
        self.band_count = band_count
        self.staging = dict(STAGING_DEFAULTS)
        self.committed = dict(STAGING_DEFAULTS)
        self.irq_enable = 0
        self.store = [None] * STORE_WORDS

        self.records = []
        self.drift_events = []
        self.blur_events = []
        self.error_events = []
        self.status = 0

        # With free_handover set, a tile abandoned inside the handover window
        # is reported as optional instead of refusing the stream
        self.free_handover = False
        self.optional_reports = []

        self.accepted_frames = 0
        self.blur_run = 0
        self.state = "idle"
        self.frame = None
        self.pair_count = 0
        self.since_complete = None
        self.last_measures = None

    # APB side

    def write_register(self, address, value):
        """Return True where the write ends with apb_pslverr."""
        address &= 0xFFC
        value &= 0xFFFFFFFF
        if address in STAGING_MASKS:
            if address == REG_FRAME_SIZE and not frame_size_valid(value):
                return True
            band = (address - REG_BAND) // 8
            if address >= REG_BAND and band >= self.band_count:
                return False
            self.staging[address] = value & STAGING_MASKS[address]
            return False
        if address == REG_IRQ_ENABLE:
            self.irq_enable = value & 0x3F
            return False
        if address == REG_STATUS:
            self.status &= ~(value & 0x3F)
            return False
        if address == REG_COMMIT:
            if value & 1:
                self.commit()
            return False
        return address not in OTHER_REGISTERS

    def commit(self):
        self.committed = dict(self.staging)

    def write_baseline(self, index, value):
        self.store[index & 0x1FF] = value & 0xFFFFFFFF

    def read_baseline(self, index):
        return self.store[index & 0x1FF]

    def clear_status(self, bits):
        self.status &= ~bits

    # Pixel input

    def send_segment(self, words, gap=0, continued=False):
        """Feed one segment of pair words.

        gap 0 starts at least MIN_FRAME_GAP cycles after the previous
        segment, 1 exactly MIN_FRAME_GAP cycles and 2 in the next cycle.
        Pairs inside a segment may be spread by idle cycles. A continued
        segment carries on the previous one without a gap of its own.
        """
        words = [int(w) for w in words]
        for position, word in enumerate(words):
            if self.since_complete is not None:
                distance, exact = self.since_complete
                if position > 0 or continued:
                    self.since_complete = (distance + 1, False)
                elif gap == 2:
                    self.since_complete = (distance + 1, exact)
                else:
                    self.since_complete = (distance + MIN_FRAME_GAP, gap == 1 and exact)
            self.pair_count += 1
            self._pair(word)

    def _pair(self, word):
        sof = (word >> 32) & 1
        sol = (word >> 33) & 1

        if self.state == "in_frame":
            if sof:
                self._error("ERR_SOF")
                self._abandon()
                self._start_frame(word)
                return
            config = self.frame.config
            position = len(self.frame.words) % config.pairs_per_line
            if bool(sol) != (position == 0):
                self._error("ERR_LINE")
                self._abandon()
                self.state = "discarding"
                return
            self.frame.words.append(word)
            if len(self.frame.words) == config.pairs_per_line * config.height:
                self._complete_frame()
            return

        if self.state == "discarding":
            if sof:
                self._start_frame(word)
            return

        if not sof:
            self._error("ERR_GAP")
            return
        if self.since_complete is not None:
            distance, exact = self.since_complete
            if distance < MIN_FRAME_GAP:
                if not exact:
                    raise TimingDependent(
                        f"start of frame at pair {self.pair_count} is at least "
                        f"{distance} cycles after the last frame, which may "
                        "fall inside the minimum gap")
                self._error("ERR_GAP")
                return
        self._start_frame(word)

    def _error(self, name):
        self.error_events.append((name, self.pair_count - 1))
        self.status |= ERROR_BITS[name]

    def _start_frame(self, word):
        config = decode_config(self.committed, self.band_count)
        self.frame = FrameInProgress(self.accepted_frames, config, [word])
        self.accepted_frames += 1
        self.state = "in_frame"
        self.since_complete = None

    def _complete_frame(self):
        frame = self.frame
        config = frame.config
        results = self._report_tiles(frame, [(row, col)
                                             for row in range(config.tiles_y)
                                             for col in range(config.tiles_x)])
        zero_tiles = sum(1 for sums in results if sums.edges == 0)
        config = frame.config
        self.blur_run, event = blur_update(self.blur_run, zero_tiles,
                                           config.blur_tiles,
                                           config.blur_frames)
        if event:
            self.blur_events.append(frame.number)
            self.status |= STATUS_BLUR
        self.frame = None
        self.state = "idle"
        self.since_complete = (0, True)

    def _abandon(self):
        frame = self.frame
        config = frame.config
        taken = len(frame.words)
        tiles = []
        optional = []
        for row in range(config.tiles_y):
            line = last_measured_line(row, config) + MARGIN
            for col in range(config.tiles_x):
                last_pair = min(TILE_PAIRS * col + TILE_PAIRS - 1,
                                config.pairs_per_line - 3)
                newest = line * config.pairs_per_line + last_pair + 2
                if taken >= newest + 1 + HANDOVER_LAST:
                    tiles.append((row, col))
                elif taken > newest + HANDOVER_FIRST and self.free_handover:
                    optional.append((row, col))
                elif taken > newest + HANDOVER_FIRST:
                    raise TimingDependent(
                        f"frame {frame.number} abandoned after {taken} pairs, "
                        f"while tile {row},{col} may be handed to tile "
                        "statistics")
        self._report_tiles(frame, tiles)
        self._report_optional(frame, optional)
        self.frame = None

    def _report_optional(self, frame, tiles):
        """Report tiles whose handover is free, one report each.

        Their drift state is unknown afterwards, so the store word is
        forgotten until the baseline is written again. A drift event would
        leave STATUS open, so it is refused.
        """
        for row, col in tiles:
            first = len(self.records)
            status = self.status
            self._report_tiles(frame, [(row, col)])
            if self.status != status or decode_record(0, self.records[first])["event"]:
                raise TimingDependent(f"optional report of tile {row},{col} "
                                      "raises a drift event")
            self.optional_reports.append(first)
            self.store[tile_index(row, col)] = None

    def _report_tiles(self, frame, tiles):
        tiles = list(tiles)
        if not tiles:
            return []
        config = frame.config
        luma, qualifier = split_pairs(frame.words, config.height, config.width)
        measures = frame_measures(luma, qualifier, config)
        self.last_measures = measures
        sums = tile_sums(measures, config)
        reported = []
        for row, col in tiles:
            index = tile_index(row, col)
            word = self.store[index]
            if word is None:
                raise ValueError(f"tile {row},{col} reported before its "
                                 "baseline was written")
            tile = sums[(row, col)]
            result = tile_statistics(tile, config, word)
            self.store[index] = result.word
            self.records.extend(report_records(result, frame.number, row,
                                               col, tile.edges, tile.pixels))
            if result.event:
                self.drift_events.append((frame.number, row, col))
                self.status |= STATUS_DRIFT
            reported.append(tile)
        return reported


@dataclass
class RunResult:
    records: list
    drift_events: list
    blur_events: list
    error_events: list
    store: list
    status: int


def run_stream(registers, band_count, baselines, pairs, drift_state=None,
               segments=None):
    """Run one stream from a core reset.

    registers maps byte offsets to committed values, baselines and
    drift_state map tile indices to baseline bits 31:0 and 63:32, pairs are
    36-bit pair words and segments is a list of (gap, count) that splits the
    pairs as the op 04 segments of a case do.
    """
    model = FescueModel(band_count)
    for address, value in registers.items():
        if model.write_register(address, value):
            raise ValueError(f"register write 0x{address:03x} refused")
    model.commit()
    for index, value in baselines.items():
        model.write_baseline(index, value)
    for index, value in (drift_state or {}).items():
        if model.store[index] is None:
            raise ValueError(f"drift state for tile {index} without baseline")
        model.store[index] |= (value & 0xFFFFFFFF) << 32

    pairs = list(pairs)
    if segments is None:
        segments = [(0, len(pairs))]
    start = 0
    for gap, count in segments:
        model.send_segment(pairs[start:start + count], gap)
        start += count
    if start != len(pairs):
        raise ValueError("segments do not cover the pair stream")

    return RunResult(model.records, model.drift_events, model.blur_events,
                     model.error_events, list(model.store), model.status)
