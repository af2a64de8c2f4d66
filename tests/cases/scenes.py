"""Synthetic RGB + NIR scenes for the testbench.

Every scene is a function of a numpy random generator and the frame size and
returns packed s_axis_tdata words (uint32, shape H x W), so the same seed
always gives the same frame. Haze is added as I = J * t + A * (1 - t) with a
bright airlight A, and NIR sees the scene through a thinner haze than the
visible channels, which is what makes the core blend NIR in.
"""

import numpy as np


def pack(r, g, b, n):
    channels = [np.clip(np.rint(c), 0, 255).astype(np.uint32) for c in (r, g, b, n)]
    return channels[0] | (channels[1] << 8) | (channels[2] << 16) | (channels[3] << 24)


def smooth(rng, width, height, cell):
    """Value noise from 0 to 1 with features about cell pixels across."""
    rows = height // cell + 2
    cols = width // cell + 2
    grid = rng.random((rows, cols))
    ys = np.arange(height) / cell
    xs = np.arange(width) / cell
    y0 = ys.astype(np.int64)
    x0 = xs.astype(np.int64)
    fy = (ys - y0)[:, np.newaxis]
    fx = (xs - x0)[np.newaxis, :]
    top = grid[y0][:, x0] * (1 - fx) + grid[y0][:, x0 + 1] * fx
    bottom = grid[y0 + 1][:, x0] * (1 - fx) + grid[y0 + 1][:, x0 + 1] * fx
    return top * (1 - fy) + bottom * fy


def add_haze(channels, transmission, airlight):
    return [c * transmission + a * (1 - transmission) for c, a in zip(channels, airlight)]


def haze_gradient(rng, width, height):
    """Terrain whose haze thickens toward the top of the frame.

    The clear scene is coloured value noise with small dark objects. Its
    visible transmission falls linearly from 0.9 at the bottom row to 0.2 at
    the top row, toward an airlight of about (214, 220, 228). NIR uses the
    square root of that transmission, so it keeps more contrast in the haze.
    """
    base = smooth(rng, width, height, 64)
    detail = smooth(rng, width, height, 5)
    objects = smooth(rng, width, height, 12) > 0.78
    r = 40 + 120 * base + 50 * detail
    g = 60 + 110 * base + 40 * detail
    b = 30 + 90 * (1 - base) + 30 * detail
    n = 70 + 150 * smooth(rng, width, height, 40) + 30 * detail
    r, g, b = (np.where(objects, c * 0.25, c) for c in (r, g, b))
    n = np.where(objects, n * 0.5, n)
    rows = np.linspace(0.2, 0.9, height)[:, np.newaxis] * np.ones((1, width))
    airlight = rng.uniform(205, 225, 3)
    r, g, b = add_haze([r, g, b], rows, airlight)
    (n,) = add_haze([n], np.sqrt(rows), [airlight.mean() * 0.8])
    return pack(r, g, b, n)


def foliage(rng, width, height):
    """Sky, buildings and NIR-bright foliage under moderate haze.

    Foliage covers the areas where a smooth field passes 0.55: it is dark
    green in the visible channels and bright (180 to 240) in NIR, as leaves
    are. The sky fills the top fifth, bright in the visible channels and
    moderate in NIR. The rest is grey buildings with window edges.
    """
    leaves = smooth(rng, width, height, 24) > 0.55
    texture = smooth(rng, width, height, 3)
    rows = np.arange(height)[:, np.newaxis] * np.ones((1, width), dtype=np.int64)
    sky = rows < height // 5
    windows = ((np.arange(width) // 7) % 3 == 0)[np.newaxis, :] & ((rows // 9) % 2 == 0)
    r = np.where(leaves, 30 + 30 * texture, np.where(windows, 60, 125 + 20 * texture))
    g = np.where(leaves, 70 + 50 * texture, np.where(windows, 62, 128 + 20 * texture))
    b = np.where(leaves, 25 + 20 * texture, np.where(windows, 70, 130 + 20 * texture))
    n = np.where(leaves, 180 + 60 * texture, np.where(windows, 40, 105 + 25 * texture))
    r = np.where(sky, 175 + 20 * texture, r)
    g = np.where(sky, 195 + 20 * texture, g)
    b = np.where(sky, 225 + 20 * texture, b)
    n = np.where(sky, 90 + 10 * texture, n)
    transmission = 0.35 + 0.5 * smooth(rng, width, height, 96)
    airlight = rng.uniform(190, 230, 3)
    r, g, b = add_haze([r, g, b], transmission, airlight)
    (n,) = add_haze([n], np.sqrt(transmission), [150])
    return pack(r, g, b, n)


def sharp_edges(rng, width, height):
    """Hard-edged rectangles, thin lines and a fine checkerboard.

    Rectangles of full-scale colours are placed at random, off the 32-pixel
    block grid, and NIR has its own rectangles, so the edges of Y and NIR do
    not coincide. A one-pixel checkerboard fills one random patch, and single
    and double pixel lines cross the frame, to exercise the pyramid borders
    and the rounding of reduce and expand.
    """
    r = np.full((height, width), 200.0)
    g = np.full((height, width), 205.0)
    b = np.full((height, width), 210.0)
    n = np.full((height, width), 120.0)
    for _ in range(max(4, width * height // 3000)):
        x0 = int(rng.integers(0, width))
        y0 = int(rng.integers(0, height))
        x1 = min(width, x0 + int(rng.integers(3, max(4, width // 3))))
        y1 = min(height, y0 + int(rng.integers(3, max(4, height // 3))))
        colour = rng.choice([0, 255], 3)
        r[y0:y1, x0:x1], g[y0:y1, x0:x1], b[y0:y1, x0:x1] = colour
        x0 = int(rng.integers(0, width))
        y0 = int(rng.integers(0, height))
        n[y0:y0 + int(rng.integers(3, 60)), x0:x0 + int(rng.integers(3, 60))] = rng.choice([0, 255])
    px = int(rng.integers(0, max(1, width - 40)))
    py = int(rng.integers(0, max(1, height - 40)))
    checker = (np.add.outer(np.arange(40), np.arange(40)) % 2) * 255
    for c in (r, g, b):
        c[py:py + 40, px:px + 40] = checker[:min(40, height - py), :min(40, width - px)]
    n[py:py + 40, px:px + 40] = 255 - checker[:min(40, height - py), :min(40, width - px)]
    for column in rng.integers(0, width, 6):
        r[:, column], g[:, column], b[:, column] = 0, 0, 0
    for row in rng.integers(0, height - 1, 3):
        n[row:row + 2, :] = 255
    return pack(r, g, b, n)


def noise(rng, width, height):
    """A hazy field with strong uniform noise, and pure noise in one band.

    The top half is a haze level of about 190 with noise of +-60 in every
    channel, independent in each pixel. The bottom half is uniform noise
    over the full range.
    """
    half = height // 2
    r = np.empty((height, width))
    g = np.empty((height, width))
    b = np.empty((height, width))
    n = np.empty((height, width))
    for c, level in ((r, 190), (g, 195), (b, 200), (n, 140)):
        c[:half] = level + rng.uniform(-60, 60, (half, width))
        c[half:] = rng.integers(0, 256, (height - half, width))
    return pack(r, g, b, n)


def flat_fields(rng, width, height):
    """Constant patches, including the extremes of D = NIR - Y.

    The frame is cut into a grid of rectangles of random widths, each filled
    with one of: black with full NIR, white with no NIR, all 255, all 0,
    mid grey, and a hazy bright grey with moderate NIR.
    """
    palette = np.array([
        (0, 0, 0, 255),
        (255, 255, 255, 0),
        (255, 255, 255, 255),
        (0, 0, 0, 0),
        (128, 128, 128, 128),
        (205, 210, 215, 150),
        (230, 232, 236, 60),
    ], dtype=np.float64)
    cuts_x = np.sort(rng.choice(np.arange(1, width), min(5, width - 1), replace=False))
    cuts_y = np.sort(rng.choice(np.arange(1, height), min(4, height - 1), replace=False))
    column = np.searchsorted(cuts_x, np.arange(width), side="right")
    row = np.searchsorted(cuts_y, np.arange(height), side="right")
    choice = rng.integers(0, len(palette), (len(cuts_y) + 1, len(cuts_x) + 1))
    index = choice[row][:, column]
    pixels = palette[index]
    return pack(pixels[..., 0], pixels[..., 1], pixels[..., 2], pixels[..., 3])


def block_rows(rng, width, height):
    """A scene whose luminance and NIR differ in every block row.

    Each band of 32 lines takes its own grey level and haze from a random
    permutation over the range, with a mild texture, so that the block
    statistics of neighbouring block rows never agree and a history word
    taken from the wrong block row changes the weights.
    """
    rows = height // 32
    levels = rng.permutation(np.linspace(20, 235, rows)) if rows > 1 else np.array([128.0])
    nir_levels = rng.permutation(np.linspace(30, 250, rows)) if rows > 1 else np.array([200.0])
    tint = rng.uniform(-25, 25, (rows, 3))
    texture = smooth(rng, width, height, 4) * 30 - 15
    band = np.arange(height) // 32
    level = levels[band][:, np.newaxis]
    r = level + tint[band, 0][:, np.newaxis] + texture
    g = level + tint[band, 1][:, np.newaxis] + texture
    b = level + tint[band, 2][:, np.newaxis] + texture
    n = nir_levels[band][:, np.newaxis] + texture
    return pack(r, g, b, n)


def nir_threshold(rng, width, height, nir_min=16):
    """Hazy blocks whose NIR mean sits exactly on the NIR_MIN rounding edge.

    The visible channels are a bright haze of about 185 to 215 with a mild
    texture, so every block has a high dark channel and a high raw weight.
    The NIR of the blocks alternates in a checkerboard between two sums. A
    block on the upper side sums to 1024 * nir_min - 512, so its mean_n rounds
    up to nir_min, and every 32-pixel line segment of it has an odd sum. A
    block on the lower side sums to one count less, so its mean_n is
    nir_min - 1 and its raw weight is 0. The pixels of a segment scatter
    around the mean without changing the segment's sum.
    """
    assert 1 <= nir_min <= 250 and width % 32 == 0 and height % 32 == 0
    level = rng.uniform(185, 215, (height // 32, width // 32))
    texture = smooth(rng, width, height, 6) * 16 - 8
    band = level[np.arange(height) // 32][:, np.arange(width) // 32]
    tint = rng.uniform(-4, 4, 3)
    r, g, b = (band + texture + shift for shift in tint)
    n = np.empty((height, width))
    middle = 32 * nir_min - 16
    for by in range(height // 32):
        for bx in range(width // 32):
            if (bx + by) % 2 == 0:
                sums = rng.permutation([middle - 1, middle + 1] * 16)
            else:
                sums = np.full(32, middle)
                sums[int(rng.integers(0, 32))] -= 1
            for row, total in enumerate(sums):
                values = np.full(32, total // 32)
                values[rng.permutation(32)[:total % 32]] += 1
                spread = rng.integers(-min(4, nir_min - 1), min(4, nir_min - 1) + 1, 16)
                order = rng.permutation(32)
                values[order[:16]] += spread
                values[order[16:]] -= spread
                n[32 * by + row, 32 * bx:32 * bx + 32] = values
    return pack(r, g, b, n)


def mixed(rng, width, height):
    """Four quadrants, each a different one of the scenes above."""
    half_w = max(32, (width // 2) // 32 * 32)
    half_h = max(32, (height // 2) // 32 * 32)
    choice = rng.permutation(len(SINGLE))[:4]
    frame = np.empty((height, width), dtype=np.uint32)
    spans = [(0, half_h, 0, half_w), (0, half_h, half_w, width),
             (half_h, height, 0, half_w), (half_h, height, half_w, width)]
    for index, (y0, y1, x0, x1) in zip(choice, spans):
        if y1 > y0 and x1 > x0:
            frame[y0:y1, x0:x1] = SINGLE[index](rng, x1 - x0, y1 - y0)
    return frame


SINGLE = [haze_gradient, foliage, sharp_edges, noise, flat_fields, block_rows]
ALL = SINGLE + [mixed]


def make(name, seed, width, height, **options):
    rng = np.random.default_rng(seed)
    return {scene.__name__: scene for scene in ALL + [nir_threshold]}[name](rng, width, height, **options)
