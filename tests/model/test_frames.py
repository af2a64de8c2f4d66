import numpy as np

import vnf_model as vm


def hazy_scene(width, height, seed=0):
    rng = np.random.default_rng(seed)
    yy, xx = np.mgrid[0:height, 0:width]
    haze = np.clip(255 - yy * 400 // height, 0, 220)
    r = np.clip(haze + 20 * np.sin(xx / 7) + rng.integers(0, 12, (height, width)), 0, 255)
    g = np.clip(haze + xx * 30 // width, 0, 255)
    b = np.clip(haze + 10 + rng.integers(0, 20, (height, width)), 0, 255)
    n = np.clip(40 + xx * 150 // width + 30 * np.cos(yy / 5), 0, 255)
    return vm.pack_beats(r, g, b, n)


def expected(beats, weight_map, default_weight, levels=3):
    r, g, b, n = vm.unpack_beats(beats)
    height, width = beats.shape
    full = vm.wmap(weight_map, default_weight, width, height)
    weights = vm.level_weights(full, levels) + [None]
    return vm.pyramid(vm.luma(r, g, b), n, weights[0], weights[1], weights[2], levels=levels)


def small_core(width=128, height=96, levels=3):
    core = vm.Core(levels=levels)
    core.set_parameters({"frame_width": width, "frame_height": height})
    return core


def test_first_two_frames_use_default_weight():
    for levels in (3, 2):
        core = small_core(levels=levels)
        beats = hazy_scene(128, 96)

        assert np.array_equal(core.run_frame(beats), expected(beats, None, 64, levels))
        assert not core.map_valid
        assert core.airlight_measured

        assert np.array_equal(core.run_frame(beats), expected(beats, None, 64, levels))
        assert core.map_valid
        weight_map = core.weight_map.copy()

        third = core.run_frame(beats)
        assert np.array_equal(third, expected(beats, weight_map, 64, levels))
        assert not np.array_equal(third, expected(beats, None, 64, levels))
        assert core.frame_count == 3


def test_size_change_clears_map_valid():
    core = small_core()
    beats = hazy_scene(128, 96)
    for _ in range(2):
        core.run_frame(beats)
    assert core.map_valid

    core.set_parameters({"omega": 200})
    core.run_frame(beats)
    assert core.trace["use_map"]

    core.set_parameters({"frame_width": 96, "frame_height": 64})
    smaller = hazy_scene(96, 64, seed=1)
    assert np.array_equal(core.run_frame(smaller), expected(smaller, None, 64))
    assert core.map_valid
    weight_map = core.weight_map.copy()
    assert np.array_equal(core.run_frame(smaller), expected(smaller, weight_map, 64))


def test_failed_frame_clears_map_valid_and_keeps_airlight():
    core = small_core()
    beats = hazy_scene(128, 96)
    for _ in range(2):
        core.run_frame(beats)
    airlight = core.airlight_readback

    core.fail_frame(hazy_scene(128, 96, seed=5))
    assert not core.map_valid
    assert core.airlight_readback == airlight
    assert core.frame_count == 3

    assert np.array_equal(core.run_frame(beats), expected(beats, None, 64))
    assert core.map_valid
    assert core.trace["a8"] == airlight >> 8


def test_abandoned_frame_has_no_tail():
    core = small_core()
    beats = hazy_scene(128, 96)
    for _ in range(2):
        core.run_frame(beats)
    airlight = core.airlight_readback

    core.abandon_frame()
    assert not core.map_valid
    assert core.airlight_readback == airlight
    assert core.frame_count == 2
    assert np.array_equal(core.run_frame(beats), expected(beats, None, 64))


def test_airlight_update_and_readback():
    core = small_core()
    core.set_parameters({"airlight_default": 200})
    assert core.airlight_readback == 255 * 256

    first, second = hazy_scene(128, 96), hazy_scene(128, 96, seed=3) // 2
    core.run_frame(first)
    assert core.trace["a8"] == 255
    airlight = core.trace["statistic"] * 256
    assert core.airlight_readback == airlight

    core.run_frame(second)
    airlight += (core.trace["statistic"] * 256 - airlight) >> 3
    assert core.airlight_readback == airlight
    assert core.trace["a8"] == first_statistic(first)

    core.pixel_reset()
    core.abandon_frame()
    assert core.airlight_readback == 200 * 256


def first_statistic(beats):
    r, g, b, n = vm.unpack_beats(beats)
    minimum, mean_y, _ = vm.block_stats(vm.dark_min(r, g, b), vm.luma(r, g, b), n)
    return vm.frame_statistic(vm.dark_channel(minimum), mean_y)


def test_pixel_reset_restarts_state():
    core = small_core()
    core.set_parameters({"default_weight": 100})
    beats = hazy_scene(128, 96)
    for _ in range(3):
        core.run_frame(beats)

    core.pixel_reset()
    assert (core.frame_count, core.map_valid, core.airlight_measured) == (0, False, False)
    assert core.airlight_readback == 255 * 256
    for _ in range(2):
        assert np.array_equal(core.run_frame(beats), expected(beats, None, 100))
    assert core.map_valid


def test_commit_while_pending_is_held():
    core = small_core()
    beats = hazy_scene(128, 96)
    core.run_frame(beats)
    for weight in (10, 20, 30):
        core.set_parameters({"default_weight": weight})

    core.run_frame(beats)
    assert core.trace["params"]["default_weight"] == 10
    core.run_frame(beats)
    assert core.trace["params"]["default_weight"] == 30
    core.run_frame(beats)
    assert core.trace["params"]["default_weight"] == 30
