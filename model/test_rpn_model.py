#!/usr/bin/env python3

import fractions
import math
import pathlib
import random
import sys
import tempfile

import numpy as np

MODEL_DIR = pathlib.Path(__file__).resolve().parent
CASES_DIR = MODEL_DIR.parent / "tests" / "cases"
sys.path.insert(0, str(MODEL_DIR))
sys.path.insert(0, str(CASES_DIR))

import gen_cases  # noqa: E402
import rpn_model as model  # noqa: E402

SMALL = model.Config(anchors=1, kg_scale=0x000BCCCD, cls_scale=0x0003D555, box_scale=0x0003A3D7)
SMALL_SEEDS = model.Seeds(0x00C0FFEE, 0x0BADCAFE, 0x00FACADE)


def small_target():
    return model.run_target(SMALL_SEEDS, SMALL)


def exact_rq(value, scale, low, high):
    mult, shift = model.split_scale(scale)
    return min(max(math.floor(fractions.Fraction(value * mult, 2 ** (16 + shift)) + fractions.Fraction(1, 2)),
                   low), high)


# GENERATOR

def test_xorshift_sequence():
    # states 270369, 67634689, 2647435461, 307599695 from seed 1
    assert list(model.xorshift_bytes(1, 4)) == [0x21, 0x01, 0xC5 - 256, 0x4F]


def test_xorshift_rejects_zero_seed():
    for seed in (0, 1 << 32):
        try:
            model.xorshift_bytes(seed, 1)
        except ValueError:
            continue
        raise AssertionError(f"seed {seed:#x} was accepted")


def test_target_byte_order():
    template = model.template_from_seed(SMALL_SEEDS.template)
    stream = model.xorshift_bytes(SMALL_SEEDS.template, model.TEMPLATE_BYTES)
    assert template[5, 2, 3] == stream[36 * 5 + 6 * 2 + 3]
    weights = model.weights_from_seed(SMALL_SEEDS.weights, 1)
    stream = model.xorshift_bytes(SMALL_SEEDS.weights, weights.size)
    assert weights[300, 17, 2, 1] == stream[576 * 300 + 9 * 17 + 3 * 2 + 1]
    search = model.search_from_seed(SMALL_SEEDS.search)
    stream = model.xorshift_bytes(SMALL_SEEDS.search, model.SEARCH_BYTES)
    assert search[21, 4, 33] == stream[64 * (22 * 21 + 4) + 33]


# REQUANTIZERS

def test_requantize_hand_values():
    half = 0x00008000
    assert model.rq8(3, half) == 2
    assert model.rq8(-3, half) == -1
    assert model.rq8(-1, half) == 0
    assert model.rq8(5, half) == 3
    assert model.rq8(254, half) == 127
    assert model.rq8(255, half) == 127
    assert model.rq8(-256, half) == -128
    assert model.rq8(-258, half) == -128
    assert model.rq8(1 << 20, 0x00010000) == 0
    assert model.rq16(32767, 0x0000FFFF) == 32767
    assert model.rq16(-65535, 0x000F0001) == 0
    assert model.rq16(-(1 << 31), 0x000FFFFF) == -32768


def test_requantize_against_fractions():
    generator = random.Random(7)
    edges = [0, 1, -1, 2 ** 31 - 1, -2 ** 31, 2 ** 24, -2 ** 24]
    values = edges + [generator.randint(-2 ** 31, 2 ** 31 - 1) for _ in range(500)]
    values += [generator.randint(-2 ** 20, 2 ** 20) for _ in range(500)]
    scales = [0x8000, 0xFFFF, 0x000F0001, 0x000BCCCD, 0x0003D555] + \
             [generator.randint(0, 0xFFFFF) for _ in range(40)]
    for scale in scales:
        got8 = model.rq8(np.array(values), scale)
        got16 = model.rq16(np.array(values), scale)
        for index, value in enumerate(values):
            assert got8[index] == exact_rq(value, scale, -128, 127), (value, hex(scale))
            assert got16[index] == exact_rq(value, scale, -32768, 32767), (value, hex(scale))


def test_clip_is_outside_the_range_after_rounding():
    values = np.array([253, 254, 255, -256, -257, -258])
    assert list(model.clipped(values, 0x8000, -128, 127)) == [False, False, True, False, False, True]
    assert list(model.rq8(values, 0x8000)) == [127, 127, 127, -128, -128, -128]


def test_requantize_rejects_wide_input():
    for value in (1 << 31, -(1 << 31) - 1):
        try:
            model.rq16(value, 0xFFFF)
        except OverflowError:
            continue
        raise AssertionError(f"{value} was accepted as a 32-bit sum")


def test_sum_and_product_bounds():
    low = -128 * np.ones((model.CHANNELS, 6, 6), dtype=np.int64)
    sums = model.kernel_sums(low, -128 * np.ones((384, 64, 3, 3), dtype=np.int64))
    assert sums.max() == model.KG_SUM_MAX == 9437184
    sums = model.kernel_sums(low, 127 * np.ones((384, 64, 3, 3), dtype=np.int64))
    assert sums.min() == model.KG_SUM_MIN == -9363456
    kernels = -128 * np.ones((6, 16, 64), dtype=np.int64)
    search = -128 * np.ones((22, 22, 64), dtype=np.int64)
    assert model.correlation_sums(kernels, search).max() == model.CORR_SUM_MAX == 1 << 24
    assert model.correlation_sums(kernels, -search - 1).min() == model.CORR_SUM_MIN
    assert max(model.KG_SUM_MAX, model.CORR_SUM_MAX) < 1 << 31
    assert min(model.KG_SUM_MIN, model.CORR_SUM_MIN) >= -(1 << 31)
    assert (2 ** 31 - 1) * 0xFFFF + 2 ** 30 < 2 ** 47
    assert -(2 ** 31) * 0xFFFF >= -(2 ** 47)


# KERNEL GENERATION AND CORRELATION

def test_kernel_generation_against_loops():
    target = small_target()
    generator = random.Random(11)
    for output in generator.sample(range(384), 12):
        kernel, channel = divmod(output, 64)
        for y in range(4):
            for x in range(4):
                total = 0
                for c in range(64):
                    for dy in range(3):
                        for dx in range(3):
                            total += int(target.template[c, y + dy, x + dx]) * int(target.weights[output, c, dy, dx])
                assert target.kernel_sums[output, 4 * y + x] == total
                assert target.kernels[kernel, 4 * y + x, channel] == exact_rq(total, SMALL.kg_scale, -128, 127)


def test_correlation_against_loops():
    target = small_target()
    generator = random.Random(13)
    for _ in range(20):
        kernel, y, x = generator.randrange(6), generator.randrange(19), generator.randrange(19)
        total = 0
        for tap in range(16):
            ty, tx = divmod(tap, 4)
            for channel in range(64):
                total += int(target.kernels[kernel, tap, channel]) * int(target.search[y + ty, x + tx, channel])
        assert target.correlation_sums[kernel, y, x] == total
        scale = SMALL.cls_scale if kernel % 6 < 2 else SMALL.box_scale
        assert target.results[kernel, y, x] == exact_rq(total, scale, -32768, 32767)


def test_memory_layouts():
    target = small_target()
    words = model.kernel_store_words(target.kernels)
    assert words.shape == (384, 16)
    for kernel, tap, group, byte in [(0, 0, 0, 0), (5, 15, 3, 15), (2, 7, 1, 9)]:
        assert words[64 * kernel + 4 * tap + group, byte] == target.kernels[kernel, tap, 16 * group + byte]
    macro0, macro1 = model.template_macro_words(target.template)
    assert macro0[9, 6 * 2 + 5] == target.template[9, 2, 5]
    assert macro1[9, 6 * 0 + 1] == target.template[9, 3, 1]


# STREAMS

def test_weight_stream_order():
    weights = model.weights_from_seed(SMALL_SEEDS.weights, 1)
    for channels_per_group in (2, 3):
        expected = []
        for group in reversed(range(384 // channels_per_group)):
            for channel in range(64):
                for dy, dx in model.STEP_TAPS:
                    for lane in range(channels_per_group):
                        expected.append(weights[group * channels_per_group + lane, channel, dy, dx])
        stream = model.weight_stream_bytes(weights, channels_per_group)
        assert list(stream) == expected
        assert stream[0] == weights[384 - channels_per_group, 0, 0, 0]
        assert stream[-1] == weights[channels_per_group - 1, 63, 2, 2]
        position = model.weight_stream_position(200, 31, 1, 2, 1, channels_per_group)
        assert stream[position] == weights[200, 31, 1, 2]
        beats, last = model.packet_beats(stream)
        assert len(beats) == 13824 and last.sum() == 1 and last[-1] == 1


def test_search_and_template_streams():
    target = small_target()
    beats, last = model.search_packet(target)
    assert len(beats) == 1936 and last[-1] == 1 and last.sum() == 1
    row, column, group = 13, 20, 2
    assert list(beats[4 * (22 * row + column) + group].view(np.int8)) == \
        list(target.search[row, column, 16 * group:16 * group + 16])
    (template_beats, template_last), (weight_beats, _) = model.dma_packets(target, 3)
    assert len(template_beats) == 144 and template_last[-1] == 1
    assert np.int8(template_beats[(36 * 40 + 6 * 4 + 2) >> 4, (36 * 40 + 6 * 4 + 2) & 15]) == target.template[40, 4, 2]


def test_result_packing():
    target = small_target()
    beats = model.result_beats(target.results, 9)
    assert len(beats) == 95 * 6
    assert [b.tlast for b in beats].count(1) == 1 and beats[-1].tlast == 1
    assert all(b.tuser == 9 for b in beats)
    for index, beat in enumerate(beats):
        line, position = divmod(index, 5)
        y, kernel = divmod(line, 6)
        assert beat.tkeep == (0x3F if position == 4 else 0xFF)
        for lane in range(4):
            column = 4 * position + lane
            field = (beat.tdata >> (16 * lane)) & 0xFFFF
            if column < 19:
                assert field - ((field & 0x8000) << 1) == target.results[kernel, y, column]
            else:
                assert field == 0


def test_figures():
    five = model.figures(5, 2)
    assert five["weight beats"] == 69120 and five["result beats"] == 2850
    assert five["kernel generation cycles"] == 552960 and five["correlation cycles"] == 693120
    assert model.figures(5, 3)["kernel generation cycles"] == 368640
    assert model.figures(1, 3)["weight beats per group"] == 108


# COMMITTED CASES

def test_cases_match_generator():
    assert gen_cases.main(["--check"]) == 0


def test_cases_match_model():
    for name in gen_cases.CASES:
        config, seed_list, expected = model.read_case(CASES_DIR / f"{name}.hex")
        assert model.compare_beats(expected, model.list_result_beats(seed_list, config)) == []
        assert model.read_clip_counts(CASES_DIR / f"{name}.hex") == model.list_clip_counts(seed_list, config)


def test_clip_split_case_separates_the_clips():
    assert model.read_clip_counts(CASES_DIR / "clip_split.hex") == [(1, 0), (0, 1), (0, 0)]


def test_saturation_case_covers_limits():
    config, seed_list, _ = model.read_case(CASES_DIR / "saturation.hex")
    target = model.run_target(seed_list[0], config)
    for stage, counts in gen_cases.target_coverage(target, config).items():
        assert gen_cases.covers_limits(counts), (stage, counts)


def test_coverage_check_rejects_spread_case():
    config, seed_list, _ = model.read_case(CASES_DIR / "spread.hex")
    target = model.run_target(seed_list[0], config)
    assert not gen_cases.covers_limits(gen_cases.target_coverage(target, config)["rq8"])


def test_stale_case_is_reported():
    with tempfile.TemporaryDirectory() as folder:
        for name in gen_cases.CASES:
            text = (CASES_DIR / f"{name}.hex").read_text()
            if name == "two_anchors":
                lines = text.splitlines()
                lines[-1] = lines[-1][:-8] + "00000f3f"
                text = "\n".join(lines) + "\n"
            (pathlib.Path(folder) / f"{name}.hex").write_text(text)
        assert gen_cases.main(["--check", "--out", folder]) == 1


# WRONG MODELS THAT THE CASES MUST CATCH

def half_down(value, scale, low, high):
    mult, shift = model.split_scale(scale)
    value = np.asarray(value, dtype=np.int64)
    return np.clip((value * mult + (1 << (15 + shift)) - 1) >> (16 + shift), low, high)


def half_away(value, scale, low, high):
    mult, shift = model.split_scale(scale)
    value = np.asarray(value, dtype=np.int64)
    magnitude = (np.abs(value * mult) + (1 << (15 + shift))) >> (16 + shift)
    return np.clip(np.sign(value) * magnitude, low, high)


def half_even(value, scale, low, high):
    mult, shift = model.split_scale(scale)
    value = np.asarray(value, dtype=np.int64)
    product = value * mult
    floor = product >> (16 + shift)
    remainder = product - (floor << (16 + shift))
    half = 1 << (15 + shift)
    up = (remainder > half) | ((remainder == half) & (floor % 2 == 1))
    return np.clip(floor + up, low, high)


def first_anchor_scores(kernel):
    return kernel < 2


def mismatches_with(case, name, replacement):
    original = getattr(model, name)
    setattr(model, name, replacement)
    try:
        config, seed_list, expected = model.read_case(CASES_DIR / f"{case}.hex")
        return model.compare_beats(expected, model.list_result_beats(seed_list, config))
    finally:
        setattr(model, name, original)


def only_below(limit, wrong):
    right = model.requantize

    def mixed(value, scale, low, high):
        return (wrong if low == limit else right)(value, scale, low, high)
    return mixed


def test_wrong_rounding_is_caught():
    for wrong in (half_down, half_away, half_even):
        for limit in (-128, -32768):
            assert mismatches_with("saturation", "requantize", only_below(limit, wrong)), (wrong.__name__, limit)


def test_wrong_score_scale_is_caught():
    assert mismatches_with("two_anchors", "is_score_kernel", first_anchor_scores)


if __name__ == "__main__":
    failed = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except Exception as error:
                failed += 1
                print(f"FAIL {name}: {error!r}")
    sys.exit(1 if failed else 0)
