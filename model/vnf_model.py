"""Reference model of the Nolana-VNF datapath and its frame-to-frame state.

Images are numpy arrays indexed [y, x] and computed in int64. Input frames
are uint32 arrays of shape (H, W) packed like s_axis_tdata (see pack_beats).
"""

import numpy as np

BLOCK = 32

REGISTER_DEFAULTS = {
    "frame_width": 1280,
    "frame_height": 960,
    "omega": 243,
    "t_high": 179,
    "weight_gain": 40,
    "nir_min": 16,
    "gf_eps": 49152,
    "airlight_shift": 3,
    "airlight_default": 255,
    "default_weight": 64,
}

FIELD_BITS = {
    "frame_width": 11,
    "frame_height": 10,
    "omega": 8,
    "t_high": 9,
    "weight_gain": 8,
    "nir_min": 8,
    "gf_eps": 20,
    "airlight_shift": 3,
    "airlight_default": 8,
    "default_weight": 8,
}


def apply_register_rules(values):
    """Return the values that the staging registers store for these writes."""
    stored = {}
    for name, value in values.items():
        if name not in FIELD_BITS:
            raise KeyError(f"unknown register {name!r}")
        field = int(value) & ((1 << FIELD_BITS[name]) - 1)
        if name == "frame_width":
            field = min(max(field & ~31, 64), 1280)
        elif name == "frame_height":
            field = min(max(field & ~31, 64), 960)
        elif name == "t_high":
            field = min(field, 256)
        elif name == "gf_eps" and field == 0:
            field = 1
        stored[name] = field
    return stored


def _int(value):
    return np.asarray(value, dtype=np.int64)


def mulw(w, v):
    return (_int(w) * _int(v) + 128) >> 8


def div9(v):
    return (_int(v) * 7282 + 32768) >> 16


# beat packing

def pack_beats(r, g, b, n):
    """Pack four channel images into s_axis_tdata words (uint32)."""
    r, g, b, n = (_int(c) & 0xFF for c in (r, g, b, n))
    return (r | (g << 8) | (b << 16) | (n << 24)).astype(np.uint32)


def unpack_beats(beats):
    """Split s_axis_tdata words into R, G, B and NIR images."""
    words = _int(np.asarray(beats, dtype=np.uint32))
    return tuple((words >> shift) & 0xFF for shift in (0, 8, 16, 24))


# per-pixel values

def luma(r, g, b):
    return (77 * _int(r) + 150 * _int(g) + 29 * _int(b) + 128) >> 8


def dark_min(r, g, b):
    return np.minimum(np.minimum(_int(r), _int(g)), _int(b))


# block statistics

def block_stats(m, y, n):
    """Return (min, mean_y, mean_n), each of shape (NY, NX)."""
    m, y, n = _int(m), _int(y), _int(n)
    height, width = y.shape
    if height % BLOCK or width % BLOCK:
        raise ValueError(f"frame {width} x {height} is not a whole number of blocks")
    rows, cols = height // BLOCK, width // BLOCK

    def blocks(image):
        return image.reshape(rows, BLOCK, cols, BLOCK)

    minimum = blocks(m).min(axis=(1, 3))
    mean_y = (blocks(y).sum(axis=(1, 3)) + 512) >> 10
    mean_n = (blocks(n).sum(axis=(1, 3)) + 512) >> 10
    return minimum, mean_y, mean_n


def _neighbours(image):
    image = _int(image)
    rows, cols = image.shape
    padded = np.pad(image, 1, mode="reflect")
    return [padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + cols] for dy in (-1, 0, 1) for dx in (-1, 0, 1)]


def box3(image):
    """3 x 3 sum with mirrored borders."""
    return sum(_neighbours(image))


# dark channel and airlight

def dark_channel(minimum):
    return np.minimum.reduce(_neighbours(minimum))


def frame_statistic(dark, mean_y):
    """Low byte of the largest dark * 256 + mean_y."""
    return int((_int(dark) * 256 + _int(mean_y)).max()) & 0xFF


def update_airlight(airlight, measured, statistic, shift):
    """Return (A, measured) after a frame without stream error."""
    target = statistic * 256
    if not measured:
        return target, True
    return airlight + ((target - airlight) >> shift), True


# transmission and weight

def reciprocal(a8):
    return 65535 // max(int(a8), 1)


def raw_weight(dark, mean_n, a8, params):
    """Raw NIR weight per block; params holds omega, t_high, weight_gain and nir_min."""
    dark, mean_n = _int(dark), _int(mean_n)
    scaled = (params["omega"] * dark * reciprocal(a8)) >> 16
    transmission = 256 - np.minimum(scaled, 256)
    t_high = params["t_high"]
    weight = np.minimum(255, ((t_high - transmission) * params["weight_gain"]) >> 4)
    weight = np.where(transmission >= t_high, 0, weight)
    weight = np.where(mean_n < params["nir_min"], 0, weight)
    return weight


# guided filter

def guided_filter(mean_y, raw_weight, eps):
    """Return (map, a, b); a and b are the first-pass results with 8 fraction bits."""
    guide, source = _int(mean_y), _int(raw_weight)

    # first pass
    sum_i = box3(guide)
    sum_p = box3(source)
    sum_ii = box3(guide * guide)
    sum_ip = box3(guide * source)
    var9 = 9 * sum_ii - sum_i * sum_i
    cov9 = 9 * sum_ip - sum_i * sum_p
    den = var9 + eps
    a = np.sign(cov9) * np.minimum((np.abs(cov9) * 256) // den, 1023)
    b = div9(sum_p * 256 - a * sum_i)

    # second pass
    q = div9(box3(a) * guide + box3(b))
    weight = np.clip((q + 128) >> 8, 0, 255)
    return weight, a, b


# weight map upsampling

def _bilinear_axis(size, blocks):
    position = np.arange(size, dtype=np.int64) - 16
    first = position >> 5
    fraction = position & 31
    low = position < 0
    high = ~low & (first >= blocks - 1)
    first = np.where(low, 0, np.where(high, blocks - 1, first))
    second = np.where(low | high, first, first + 1)
    fraction = np.where(low | high, 0, fraction)
    return first, second, fraction


def wmap(weight_map, default_weight, width, height, levels=None):
    """Full-resolution weight image from a block map, or DEFAULT_WEIGHT for None.

    With levels given, returns (full, level_weights(full, levels)).
    """
    if levels is not None:
        full = wmap(weight_map, default_weight, width, height)
        return full, level_weights(full, levels)
    if weight_map is None:
        return np.full((height, width), int(default_weight), dtype=np.int64)
    weight_map = _int(weight_map)
    if weight_map.shape != (height // BLOCK, width // BLOCK):
        raise ValueError(f"map {weight_map.shape} does not fit a {width} x {height} frame")
    x0, x1, ax = _bilinear_axis(width, width // BLOCK)
    y0, y1, ay = _bilinear_axis(height, height // BLOCK)
    ax = ax[np.newaxis, :]
    ay = ay[:, np.newaxis]
    total = ((32 - ax) * (32 - ay) * weight_map[np.ix_(y0, x0)]
             + ax * (32 - ay) * weight_map[np.ix_(y0, x1)]
             + (32 - ax) * ay * weight_map[np.ix_(y1, x0)]
             + ax * ay * weight_map[np.ix_(y1, x1)]
             + 512)
    return total >> 10


def level_weights(full, levels):
    """Weights W0 .. W(levels-1), sampled at (i * 2^k, j * 2^k)."""
    full = _int(full)
    return [full[::1 << k, ::1 << k] for k in range(levels)]


# pyramid

def reduce(c):
    c = _int(c)
    rows, cols = c.shape

    # only the top and left borders are mirrored
    padded = np.pad(c, ((1, 0), (1, 0)), mode="reflect")
    across = padded[:, 0:cols:2] + 2 * padded[:, 1:cols + 1:2] + padded[:, 2:cols + 1:2]
    down = across[0:rows:2] + 2 * across[1:rows + 1:2] + across[2:rows + 1:2]
    return (down + 8) >> 4


def _next_column(c):
    return np.concatenate([c[:, 1:], c[:, -1:]], axis=1)


def _next_row(c):
    return np.concatenate([c[1:], c[-1:]], axis=0)


def _check_expand(c, width, height):
    rows, cols = c.shape
    if (width, height) != (2 * cols, 2 * rows):
        raise ValueError(f"cannot expand {cols} x {rows} to {width} x {height}")


def expand_bilinear(c, width, height):
    c = _int(c)
    _check_expand(c, width, height)
    right = _next_column(c)
    below = _next_row(c)
    diagonal = _next_column(below)
    fine = np.empty((height, width), dtype=np.int64)
    fine[0::2, 0::2] = c
    fine[0::2, 1::2] = (c + right + 1) >> 1
    fine[1::2, 0::2] = (c + below + 1) >> 1
    fine[1::2, 1::2] = (c + right + below + diagonal + 2) >> 2
    return fine


def expand_top(c, width, height):
    c = _int(c)
    _check_expand(c, width, height)
    across = np.empty((c.shape[0], width), dtype=np.int64)
    across[:, 0::2] = c
    across[:, 1::2] = (c + _next_column(c) + 1) >> 1
    return np.repeat(across, 2, axis=0)


def pyramid(y, n, w0, w1, w2=None, levels=3):
    """Fused luminance F (uint8); weights are level-sized arrays or scalars."""
    y, n = _int(y), _int(n)
    height, width = y.shape
    difference = n - y
    base = y + mulw(w0, difference)
    g1 = reduce(difference)

    if levels == 3:
        g2 = reduce(g1)
        r2 = mulw(w2, g2)
        l1 = g1 - expand_top(g2, width // 2, height // 2)
        r1 = np.clip(mulw(w1, l1) + expand_top(r2, width // 2, height // 2), -512, 511)
        fused = base - mulw(w0, expand_bilinear(g1, width, height)) + expand_bilinear(r1, width, height)
    elif levels == 2:
        r1 = mulw(w1, g1)
        fused = base - mulw(w0, expand_top(g1, width, height)) + expand_top(r1, width, height)
    else:
        raise ValueError(f"PYRAMID_LEVELS must be 2 or 3, not {levels}")
    return np.clip(fused, 0, 255).astype(np.uint8)


# output timing

def lag(levels):
    return {3: 4, 2: 1}[levels]


def frame_latency(levels, line_period, delay):
    """Input-to-output latency in cycles at a constant line period."""
    return lag(levels) * line_period + delay


# frame-by-frame core

class Core:
    """Pixel-domain state of the core, advanced one frame at a time.

    set_parameters models a commit. A commit while a transfer is pending is
    held and reaches the core at the start of frame after the next one, as on
    the register port.
    """

    def __init__(self, levels=3):
        if levels not in (2, 3):
            raise ValueError(f"PYRAMID_LEVELS must be 2 or 3, not {levels}")
        self.levels = levels
        self.committed = dict(REGISTER_DEFAULTS)
        self._transfer = None
        self._held = None
        self.trace = {}
        self.pixel_reset()

    # resets and parameters

    def pixel_reset(self):
        """Pixel reset; the reloaded committed set is applied at the first start of frame."""
        self.shadow = dict(REGISTER_DEFAULTS)
        self.weight_map = None
        self._map_valid = False
        self._airlight = 0
        self._measured = False
        self._previous_size = None
        self._frame_count = 0
        self._reload = True

    def register_reset(self):
        """Register-side reset; the committed set returns to the defaults and a pending set is withdrawn."""
        self.committed = dict(REGISTER_DEFAULTS)
        self._transfer = None
        self._held = None

    def set_parameters(self, values):
        """Commit a parameter set; registers left out keep their last committed value."""
        committed = dict(self.committed)
        committed.update(apply_register_rules(values))
        self.committed = committed
        if self._transfer is None:
            self._transfer = dict(committed)
        else:
            self._held = dict(committed)

    def _start_frame(self):
        if self._transfer is not None:
            self.shadow = self._transfer
            self._transfer, self._held = self._held, None
        elif self._reload:
            self.shadow = dict(self.committed)
        self._reload = False
        size = (self.shadow["frame_width"], self.shadow["frame_height"])
        if size != self._previous_size:
            self._map_valid = False
        self._previous_size = size
        use_map = self._map_valid
        a8 = self._airlight >> 8 if self._measured else self.shadow["airlight_default"]
        return dict(self.shadow), use_map, a8, self._measured

    # frames

    def run_frame(self, beats):
        """Clean frame of packed uint32 beats (H, W); returns F as uint8 (H, W)."""
        params, use_map, a8, measured = self._start_frame()
        width, height = params["frame_width"], params["frame_height"]
        beats = np.asarray(beats)
        if beats.shape != (height, width):
            raise ValueError(f"frame {beats.shape[::-1]} differs from the programmed {width} x {height}")
        r, g, b, nir = unpack_beats(beats)
        y = luma(r, g, b)

        # blend with the previous map
        _, weights = wmap(self.weight_map if use_map else None, params["default_weight"], width, height, self.levels)
        if self.levels == 3:
            fused = pyramid(y, nir, weights[0], weights[1], weights[2], levels=3)
        else:
            fused = pyramid(y, nir, weights[0], weights[1], levels=2)

        # block work of this frame
        minimum, mean_y, mean_n = block_stats(dark_min(r, g, b), y, nir)
        dark = dark_channel(minimum)
        statistic = frame_statistic(dark, mean_y)
        raw = raw_weight(dark, mean_n, a8, params)
        new_map, a, b_first = guided_filter(mean_y, raw, params["gf_eps"])
        self.weight_map = new_map

        # end of tail
        self._airlight, self._measured = update_airlight(
            self._airlight, self._measured, statistic, params["airlight_shift"])
        if measured:
            self._map_valid = True
        self._frame_count = (self._frame_count + 1) & 0xFFFF

        self.trace = {
            "params": params,
            "use_map": use_map,
            "a8": a8,
            "weights": weights,
            "min": minimum,
            "mean_y": mean_y,
            "mean_n": mean_n,
            "dark": dark,
            "statistic": statistic,
            "reciprocal": reciprocal(a8),
            "raw_weight": raw,
            "a": a,
            "b": b_first,
            "map": new_map,
        }
        return fused

    def fail_frame(self, beats=None):
        """Frame with a stream error that runs to its tail.

        Its output and map are not specified and never reach a later frame,
        because the map-valid flag clears, so the beats are not used.
        """
        params, use_map, a8, _ = self._start_frame()
        self._map_valid = False
        self.weight_map = None
        self._frame_count = (self._frame_count + 1) & 0xFFFF
        self.trace = {"params": params, "use_map": use_map, "a8": a8, "failed": True}

    def abandon_frame(self):
        """Frame cut short by an early start of frame: no tail and no count."""
        params, use_map, a8, _ = self._start_frame()
        self._map_valid = False
        self.weight_map = None
        self.trace = {"params": params, "use_map": use_map, "a8": a8, "abandoned": True}

    def stream_error(self):
        """Stream error on beats dropped outside a frame (missing start,
        start of frame during the tail). No map row is touched, so the
        map-valid flag and the airlight stay as they are."""

    # readback

    @property
    def map_valid(self):
        return self._map_valid

    @property
    def airlight_measured(self):
        return self._measured

    @property
    def airlight(self):
        return self._airlight if self._measured else None

    @property
    def airlight_readback(self):
        if self._measured:
            return self._airlight
        return self.shadow["airlight_default"] * 256

    @property
    def frame_count(self):
        return self._frame_count
