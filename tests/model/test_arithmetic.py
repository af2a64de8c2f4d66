import numpy as np
import pytest

import vnf_model as vm


def smooth_scene(seed, width, height):
    rng = np.random.default_rng(seed)
    yy, xx = np.mgrid[0:height, 0:width]
    slope_y, slope_n = rng.uniform(-0.8, 0.8, 2), rng.uniform(-0.8, 0.8, 2)
    y = 128 + slope_y[0] * xx + slope_y[1] * yy + 20 * np.sin(xx / (10 + seed))
    n = 100 + slope_n[0] * xx + slope_n[1] * yy + 20 * np.cos(yy / (9 + seed))
    return np.clip(y, 0, 255).astype(np.int64), np.clip(n, 0, 255).astype(np.int64)


@pytest.mark.parametrize("levels", [2, 3])
def test_uniform_weight_gives_plain_mix(levels):
    for seed in range(8):
        y, n = smooth_scene(seed, 128, 96)
        for weight in (0, 1, 64, 128, 200, 255):
            fused = vm.pyramid(y, n, weight, weight, weight, levels=levels).astype(np.int64)
            plain = y + vm.mulw(weight, n - y)
            assert np.abs(fused - plain).max() <= 2, (seed, weight)


@pytest.mark.parametrize("value", [-255, -1, 0, 1, 77, 255])
def test_reduce_and_expand_keep_constants(value):
    fine = np.full((64, 96), value)
    coarse = np.full((32, 48), value)
    assert np.array_equal(vm.reduce(fine), coarse)
    assert np.array_equal(vm.expand_bilinear(coarse, 96, 64), fine)
    assert np.array_equal(vm.expand_top(coarse, 96, 64), fine)


@pytest.mark.parametrize("eps", [1, 49152, (1 << 20) - 1])
def test_guided_filter_keeps_constant_map(eps):
    rng = np.random.default_rng(eps)
    for value in (0, 1, 64, 180, 255):
        guide = rng.integers(0, 256, (30, 40))
        weight_map, a, b = vm.guided_filter(guide, np.full((30, 40), value), eps)
        assert np.abs(weight_map - value).max() <= 1, value
        assert not a.any()


def test_constant_map_upsamples_to_constant():
    weights = vm.wmap(np.full((3, 4), 200), 64, 128, 96)
    assert weights.shape == (96, 128)
    assert (weights == 200).all()
    assert (vm.wmap(None, 64, 128, 96) == 64).all()


def test_register_range_rules():
    stored = vm.apply_register_rules({"frame_width": 40, "frame_height": 95, "t_high": 300, "gf_eps": 0})
    assert stored == {"frame_width": 64, "frame_height": 64, "t_high": 256, "gf_eps": 1}
    stored = vm.apply_register_rules({"frame_width": 2000, "frame_height": 991, "omega": 0x1F3})
    assert stored == {"frame_width": 1280, "frame_height": 960, "omega": 0xF3}
    assert vm.apply_register_rules({"frame_width": 1015})["frame_width"] == 992


def test_raw_weight_end_points():
    params = {"omega": 255, "t_high": 179, "weight_gain": 40, "nir_min": 16}
    dark = np.array([[0, 60, 255]])
    weight = vm.raw_weight(dark, np.array([[100, 100, 100]]), 255, params)
    assert weight.tolist() == [[0, 0, 255]]
    assert not vm.raw_weight(dark, np.array([[15, 15, 15]]), 255, params).any()
