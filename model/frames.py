# ============================================================================
# frames.py : seeded synthetic camera frames for the test cases
# ============================================================================

import math
from dataclasses import dataclass

import numpy as np

FULL_SCALE = 4095
SATURATED = 0x1
DEFECT = 0x2
RESERVED = 0xC
OVERSAMPLE = 4


@dataclass
class Frame:
    luma: np.ndarray
    qualifier: np.ndarray

    @property
    def height(self):
        return self.luma.shape[0]

    @property
    def width(self):
        return self.luma.shape[1]

    def pixels(self):
        return ((self.qualifier & 0xF) << 12) | (self.luma & 0xFFF)

    def pairs(self):
        """Pair words in stream order, with pix_sof and pix_sol set."""
        pixels = self.pixels().astype(np.uint64)
        data = pixels[:, 0::2] | (pixels[:, 1::2] << np.uint64(16))
        words = data.copy()
        words[:, 0] |= np.uint64(1 << 33)
        words = words.reshape(-1)
        words[0] |= np.uint64(1 << 32)
        return words


# ----------------------------------------------------------------------------
# Filters
# ----------------------------------------------------------------------------

def gaussian_taps(sigma):
    radius = max(1, int(math.ceil(3.5 * sigma)))
    x = np.arange(-radius, radius + 1, dtype=np.float64)
    taps = np.exp(-0.5 * (x / sigma) ** 2)
    return taps / taps.sum()


def box_taps(width):
    """Box of a whole number of pixels, centred, with half taps at even widths."""
    if width % 2:
        taps = np.ones(width)
    else:
        taps = np.ones(width + 1)
        taps[0] = taps[-1] = 0.5
    return taps / width


def filter_rows(image, taps):
    radius = len(taps) // 2
    padded = np.pad(image, ((0, 0), (radius, radius)), mode="reflect")
    result = np.zeros_like(image, dtype=np.float64)
    width = image.shape[1]
    for k, tap in enumerate(taps):
        result += tap * padded[:, k:k + width]
    return result


def separable_filter(image, taps):
    return filter_rows(filter_rows(image, taps).T, taps).T


def lens_blur(scene, sigma):
    if sigma <= 0:
        return scene.astype(np.float64)
    return separable_filter(scene, gaussian_taps(sigma))


# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

def _shading(rng, height, width):
    y = np.linspace(-1.0, 1.0, height)[:, None]
    x = np.linspace(-1.0, 1.0, width)[None, :]
    tilt = rng.uniform(-0.12, 0.12, size=2)
    aspect = height / width
    vignette = 1.0 - 0.22 * (x ** 2 + (aspect * y) ** 2)
    return vignette * (1.0 + tilt[0] * x + tilt[1] * y)


def _texture(rng, height, width, amplitude):
    y = np.arange(height, dtype=np.float64)[:, None]
    x = np.arange(width, dtype=np.float64)[None, :]
    texture = np.zeros((height, width))

    # Sums of sinusoids
    for _ in range(6):
        period = rng.uniform(4.0, 40.0)
        angle = rng.uniform(0.0, math.pi)
        phase = rng.uniform(0.0, 2 * math.pi)
        weight = amplitude * rng.uniform(0.2, 1.0)
        texture += weight * np.sin(2 * math.pi / period
                                   * (x * math.cos(angle) + y * math.sin(angle))
                                   + phase)

    # Random blobs
    count = max(1, height * width // 600)
    for _ in range(count):
        cy, cx = rng.uniform(0, height), rng.uniform(0, width)
        radius = rng.uniform(1.5, 6.0)
        height_of_blob = rng.uniform(-4.0, 4.0) * amplitude
        top, bottom = int(max(0, cy - 3 * radius)), int(min(height, cy + 3 * radius + 1))
        left, right = int(max(0, cx - 3 * radius)), int(min(width, cx + 3 * radius + 1))
        if top >= bottom or left >= right:
            continue
        patch_y = y[top:bottom] - cy
        patch_x = x[:, left:right] - cx
        texture[top:bottom, left:right] += height_of_blob * np.exp(
            -(patch_x ** 2 + patch_y ** 2) / (2 * radius ** 2))
    return texture


def natural_scene(width, height, seed, contrast=1.0, highlights=True):
    """Radiance in luma units: occluding shapes over a shaded background."""
    rng = np.random.default_rng(seed)
    fine_h, fine_w = height * OVERSAMPLE, width * OVERSAMPLE
    canvas = np.full((fine_h, fine_w), rng.uniform(1200.0, 2200.0))

    # Occluding shapes, back to front
    count = int(28 * width * height / (96 * 96))
    for _ in range(count):
        size = 6.0 * math.exp(rng.uniform(0.0, math.log(9.0)))
        cx = rng.uniform(-size, width + size)
        cy = rng.uniform(-size, height + size)
        level = rng.uniform(250.0, 3700.0)
        kind = rng.choice(["rectangle", "disc", "bar"], p=[0.6, 0.25, 0.15])
        half_w = size * rng.uniform(0.4, 1.0)
        half_h = size * rng.uniform(0.4, 1.0)
        if kind == "bar":
            if rng.random() < 0.5:
                half_w = rng.uniform(1.0, 3.0)
            else:
                half_h = rng.uniform(1.0, 3.0)
        if kind == "disc":
            half_w = half_h = size * 0.7
        angle = math.radians(rng.uniform(-12.0, 12.0))

        reach = math.hypot(half_w, half_h) + 1
        top = max(0, int((cy - reach) * OVERSAMPLE))
        bottom = min(fine_h, int((cy + reach) * OVERSAMPLE) + 1)
        left = max(0, int((cx - reach) * OVERSAMPLE))
        right = min(fine_w, int((cx + reach) * OVERSAMPLE) + 1)
        if top >= bottom or left >= right:
            continue
        py = (np.arange(top, bottom)[:, None] + 0.5) / OVERSAMPLE - cy
        px = (np.arange(left, right)[None, :] + 0.5) / OVERSAMPLE - cx
        if kind == "disc":
            inside = px ** 2 + py ** 2 <= half_w ** 2
        else:
            u = px * math.cos(angle) + py * math.sin(angle)
            v = -px * math.sin(angle) + py * math.cos(angle)
            inside = (np.abs(u) <= half_w) & (np.abs(v) <= half_h)
        slope = rng.uniform(-6.0, 6.0, size=2)
        shade = level + slope[0] * px + slope[1] * py
        region = canvas[top:bottom, left:right]
        region[inside] = np.broadcast_to(shade, inside.shape)[inside]

    scene = canvas.reshape(height, OVERSAMPLE, width, OVERSAMPLE).mean(axis=(1, 3))
    scene += _texture(rng, height, width, 18.0)

    # Specular highlights beyond full scale
    if highlights:
        y = np.arange(height)[:, None]
        x = np.arange(width)[None, :]
        for _ in range(max(1, width * height // 20000)):
            cy, cx = rng.uniform(8, height - 8), rng.uniform(8, width - 8)
            radius = rng.uniform(1.5, 4.0)
            scene[(x - cx) ** 2 + (y - cy) ** 2 <= radius ** 2] = rng.uniform(6000, 9000)

    mean = scene.mean()
    scene = mean + contrast * (scene - mean)
    return scene * _shading(rng, height, width)


def step_chart(width, height, box_widths, seed, low=700.0, high=2900.0):
    """Bars with vertical edges above and horizontal edges below the middle.

    Tile column c is blurred by a box of box_widths[c % len(box_widths)]
    pixels. An odd box width b gives a 10-90% edge width of 0.8 b.
    """
    rng = np.random.default_rng(seed)
    period = 24
    y = np.arange(height)[:, None]
    x = np.arange(width)[None, :]
    vertical_bars = np.where((x // (period // 2)) % 2 == 0, low, high)
    horizontal_bars = np.where((y // (period // 2)) % 2 == 0, low, high)
    chart = np.where(y < height // 2, vertical_bars, horizontal_bars).astype(np.float64)
    chart = chart + _texture(rng, height, width, 6.0)

    result = np.zeros_like(chart)
    tile = 96
    for col in range(width // tile):
        taps = box_taps(box_widths[col % len(box_widths)])
        blurred = separable_filter(chart, taps)
        result[:, col * tile:(col + 1) * tile] = blurred[:, col * tile:(col + 1) * tile]
    return result


# ----------------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------------

def sensor(image, seed, read_noise=2.5, shot_gain=0.06, defect_rate=2e-4,
           reserved_rate=0.0):
    """Quantize a radiance image to luma with noise and qualifier bits."""
    rng = np.random.default_rng(seed)
    signal = np.maximum(image, 0.0)
    noise = rng.normal(0.0, 1.0, size=signal.shape) * np.sqrt(
        read_noise ** 2 + shot_gain * np.minimum(signal, FULL_SCALE))
    luma = np.rint(signal + noise).astype(np.int64)
    luma = np.clip(luma, 0, None)
    qualifier = np.zeros_like(luma)

    clipped = luma >= FULL_SCALE
    luma[clipped] = FULL_SCALE
    qualifier[clipped] |= SATURATED

    # Defect correction by the ISP, from the left and right neighbours
    defects = (rng.random(luma.shape) < defect_rate) & ~clipped
    defects[:, 0] = defects[:, -1] = False
    ys, xs = np.nonzero(defects)
    luma[ys, xs] = (luma[ys, xs - 1] + luma[ys, xs + 1]) // 2
    qualifier[ys, xs] |= DEFECT

    if reserved_rate > 0:
        marked = rng.random(luma.shape) < reserved_rate
        qualifier[marked] |= rng.integers(1, 4, size=int(marked.sum())) << 2
    return Frame(luma, qualifier)


def capture(scene, seed, sigma, sigma_right=None, **sensor_options):
    """Frame of a scene through a lens of blur sigma.

    With sigma_right the blur grows linearly from sigma at the left edge to
    sigma_right at the right edge, as with a tilted lens.
    """
    blurred = lens_blur(scene, sigma)
    if sigma_right is not None:
        right = lens_blur(scene, sigma_right)
        weight = np.linspace(0.0, 1.0, scene.shape[1])[None, :]
        blurred = (1.0 - weight) * blurred + weight * right
    return sensor(blurred, seed, **sensor_options)


# ----------------------------------------------------------------------------
# Special frames
# ----------------------------------------------------------------------------

def flat_frame(width, height, level=1800):
    return Frame(np.full((height, width), level, dtype=np.int64),
                 np.zeros((height, width), dtype=np.int64))


def saturated_frame(width, height):
    return Frame(np.full((height, width), FULL_SCALE, dtype=np.int64),
                 np.full((height, width), SATURATED, dtype=np.int64))


def defocused_frame(width, height, seed, sigma=15.0):
    """A scene so far out of focus that its edges spread over 40 pixels."""
    scene = natural_scene(width, height, seed, contrast=0.25, highlights=False)
    return capture(scene, seed + 1000, sigma)
