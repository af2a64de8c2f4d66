import numpy as np

import vnf_model as vm


def mirror(index, size):
    if index < 0:
        return -index
    if index >= size:
        return 2 * size - 2 - index
    return index


def literal_reduce(c):
    rows, cols = c.shape
    kernel = {-1: 1, 0: 2, 1: 1}
    out = np.zeros((rows // 2, cols // 2), dtype=np.int64)
    for j in range(rows // 2):
        for i in range(cols // 2):
            total = 0
            for b in (-1, 0, 1):
                for a in (-1, 0, 1):
                    total += kernel[a] * kernel[b] * c[mirror(2 * j + b, rows), mirror(2 * i + a, cols)]
            out[j, i] = (total + 8) >> 4
    return out


def literal_expand(c, bilinear):
    rows, cols = c.shape

    def at(j, i):
        return int(c[min(j, rows - 1), min(i, cols - 1)])

    out = np.zeros((2 * rows, 2 * cols), dtype=np.int64)
    for y in range(2 * rows):
        for x in range(2 * cols):
            i, j = x >> 1, y >> 1
            odd_x, odd_y = x & 1, y & 1
            if not bilinear:
                odd_y = 0
            if not odd_x and not odd_y:
                out[y, x] = at(j, i)
            elif odd_x and not odd_y:
                out[y, x] = (at(j, i) + at(j, i + 1) + 1) >> 1
            elif not odd_x and odd_y:
                out[y, x] = (at(j, i) + at(j + 1, i) + 1) >> 1
            else:
                out[y, x] = (at(j, i) + at(j, i + 1) + at(j + 1, i) + at(j + 1, i + 1) + 2) >> 2
    return out


def literal_axis(position, blocks):
    f = position - 16
    if f < 0:
        return 0, 0, 0
    if (f >> 5) >= blocks - 1:
        return blocks - 1, blocks - 1, 0
    return f >> 5, (f >> 5) + 1, f & 31


def literal_wmap(weight_map, width, height):
    rows, cols = weight_map.shape
    out = np.zeros((height, width), dtype=np.int64)
    for y in range(height):
        by0, by1, ay = literal_axis(y, rows)
        for x in range(width):
            bx0, bx1, ax = literal_axis(x, cols)
            out[y, x] = ((32 - ax) * (32 - ay) * weight_map[by0, bx0]
                         + ax * (32 - ay) * weight_map[by0, bx1]
                         + (32 - ax) * ay * weight_map[by1, bx0]
                         + ax * ay * weight_map[by1, bx1] + 512) >> 10
    return out


def literal_neighbourhood(image, by, bx):
    rows, cols = image.shape
    return [int(image[mirror(by + j, rows), mirror(bx + i, cols)]) for j in (-1, 0, 1) for i in (-1, 0, 1)]


def sign(v):
    return (v > 0) - (v < 0)


def literal_guided_filter(guide, source, eps):
    rows, cols = guide.shape
    a = np.zeros((rows, cols), dtype=np.int64)
    b = np.zeros((rows, cols), dtype=np.int64)
    for by in range(rows):
        for bx in range(cols):
            i = literal_neighbourhood(guide, by, bx)
            p = literal_neighbourhood(source, by, bx)
            si, sp = sum(i), sum(p)
            sii = sum(v * v for v in i)
            sip = sum(u * v for u, v in zip(i, p))
            var9 = 9 * sii - si * si
            cov9 = 9 * sip - si * sp
            a[by, bx] = sign(cov9) * min((abs(cov9) * 256) // (var9 + eps), 1023)
            b[by, bx] = (((sp * 256 - a[by, bx] * si) * 7282) + 32768) >> 16
    out = np.zeros((rows, cols), dtype=np.int64)
    for by in range(rows):
        for bx in range(cols):
            sa = sum(literal_neighbourhood(a, by, bx))
            sb = sum(literal_neighbourhood(b, by, bx))
            q = ((sa * int(guide[by, bx]) + sb) * 7282 + 32768) >> 16
            out[by, bx] = min(max((q + 128) >> 8, 0), 255)
    return out, a, b


def test_helpers_round_as_specified():
    assert [int(vm.mulw(w, v)) for w, v in ((128, 1), (127, 1), (128, -1), (129, -1), (255, -255))] == [1, 0, 0, -1, -254]
    assert [int(vm.div9(v)) for v in (9, -9, 9 * 256, 4)] == [1, -1, 256, 0]
    assert [int(vm.luma(*rgb)) for rgb in ((255, 255, 255), (0, 0, 255), (1, 1, 0), (0, 64, 0))] == [255, 29, 1, 38]
    assert vm.reciprocal(0) == 65535 and vm.reciprocal(255) == 257


def test_pyramid_steps_match_literal_loops():
    rng = np.random.default_rng(11)
    fine = rng.integers(-255, 256, (24, 40))
    coarse = rng.integers(-512, 512, (12, 20))
    assert np.array_equal(vm.reduce(fine), literal_reduce(fine))
    assert np.array_equal(vm.expand_bilinear(coarse, 40, 24), literal_expand(coarse, True))
    assert np.array_equal(vm.expand_top(coarse, 40, 24), literal_expand(coarse, False))


def test_weight_map_matches_literal_loops():
    rng = np.random.default_rng(12)
    weight_map = rng.integers(0, 256, (3, 4))
    assert np.array_equal(vm.wmap(weight_map, 0, 128, 96), literal_wmap(weight_map, 128, 96))


def test_block_units_match_literal_loops():
    rng = np.random.default_rng(13)
    minimum = rng.integers(0, 256, (5, 7))
    dark = vm.dark_channel(minimum)
    for by in range(5):
        for bx in range(7):
            assert dark[by, bx] == min(literal_neighbourhood(minimum, by, bx))

    random_guide = rng.integers(0, 256, (5, 7))
    steep_guide = rng.integers(100, 104, (5, 7))
    cases = [
        (random_guide, rng.integers(0, 256, (5, 7))),
        (steep_guide, (steep_guide - 100) * 80),
        (steep_guide, (103 - steep_guide) * 80),
    ]
    for guide, source in cases:
        for eps in (1, 300, 49152):
            got = vm.guided_filter(guide, source, eps)
            want = literal_guided_filter(guide, source, eps)
            for name, g, w in zip(("map", "a", "b"), got, want):
                assert np.array_equal(g, w), (eps, name)
    assert abs(vm.guided_filter(steep_guide, (steep_guide - 100) * 80, 1)[1]).max() == 1023


def test_frame_statistic_prefers_brighter_block():
    dark = np.array([[10, 200, 200], [200, 5, 0]])
    mean_y = np.array([[255, 90, 140], [120, 255, 255]])
    assert vm.frame_statistic(dark, mean_y) == 140
