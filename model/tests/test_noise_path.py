# ------------------------------------------------------------------
# test_noise_path.py - noise-mode input shift, power and sums
# ------------------------------------------------------------------
import hashlib

import numpy as np
import pytest

import golden
from model.selt import averager, capture, engine, noise

N = 2048
TONES = 1024
SAMPLE_LIMIT = 8191
TONE_LIMIT = (1 << 17) - 1
LANE_MASK = 0x0A8
LARGEST_POWER = 2 * TONE_LIMIT ** 2


def clamp14(value):
    return max(-SAMPLE_LIMIT, min(SAMPLE_LIMIT, value))


def random_tones(rng, symbols, spread=TONE_LIMIT):
    return (rng.integers(-spread, spread + 1, (symbols, TONES)),
            rng.integers(-spread, spread + 1, (symbols, TONES)))


def reference_power_sums(tones, avg_log2, settle, width=51):
    """SP = min(SP + P, 2^W - 1) tone by tone, as Python integers."""
    limit = (1 << width) - 1
    sums, saturated = [], False
    for t in range(TONES):
        total = 0
        for symbol in range(settle, settle + (1 << avg_log2)):
            total += int(tones[0][symbol][t]) ** 2 + int(tones[1][symbol][t]) ** 2
            if total > limit:
                total, saturated = limit, True
        sums.append(total)
    return sums, saturated


def reference_lane_power(samples, shift):
    """One symbol through the shift, the lane transform and the squares."""
    shifted = [clamp14(int(x) << shift) if shift else int(x) for x in samples]
    re, im, overflow = golden.transform(shifted, [0] * N, LANE_MASK)
    re, im = golden.natural(re)[:TONES], golden.natural(im)[:TONES]
    clamped = shifted != [int(x) << shift for x in samples]
    return [a * a + b * b for a, b in zip(re, im)], overflow or clamped


def reference_noise_sums(symbols, shift, avg_log2, settle):
    sums, lane_overflow = [0] * TONES, False
    for index, samples in enumerate(symbols[:settle + (1 << avg_log2)]):
        power, overflow = reference_lane_power(samples, shift)
        lane_overflow |= overflow
        if index >= settle:
            sums = [total + value for total, value in zip(sums, power)]
    return sums, lane_overflow


def as_ints(values):
    return [int(value) for value in np.asarray(values).reshape(-1)]


# ------------------------------------------------------------------
# Lane input shift
# ------------------------------------------------------------------

EVERY_SAMPLE = np.arange(-8192, 8192, dtype=np.int64)


@pytest.mark.parametrize("shift", [1, 2, 3])
def test_shift_saturates_symmetrically(shift):
    got, saturated = noise.shift_input(EVERY_SAMPLE, shift)
    assert as_ints(got) == [clamp14(int(x) * (1 << shift)) for x in EVERY_SAMPLE]
    assert saturated
    assert min(as_ints(got)) == -SAMPLE_LIMIT and max(as_ints(got)) == SAMPLE_LIMIT


def test_shift_zero_is_identity():
    # -8192 included, so that s = 0 reads samples as an echo run does
    got, saturated = noise.shift_input(EVERY_SAMPLE, 0)
    assert as_ints(got) == as_ints(EVERY_SAMPLE)
    assert not saturated


@pytest.mark.parametrize("shift", [0, 1, 2, 3])
def test_shift_flag_clear_inside_range(shift):
    largest = SAMPLE_LIMIT >> shift
    samples = np.array([[largest, -largest, 0, 1, -1] * 400 + [largest] * 48] * 3)
    got, saturated = noise.shift_input(samples, shift)
    assert np.shape(got) == samples.shape
    assert as_ints(got) == [int(x) << shift for x in samples.reshape(-1)]
    assert not saturated


@pytest.mark.parametrize("shift, sample, expected", [
    (3, 1024, 8191), (3, -1024, -8191), (2, 2048, 8191), (1, -4096, -8191),
    (1, 4096, 8191), (3, -8191, -8191),
])
def test_one_saturated_sample_sets_the_flag(shift, sample, expected):
    # -8192 is outside the symmetric range, so a shift onto it saturates
    samples = np.zeros((2, N), dtype=np.int64)
    samples[1, 1234] = sample
    got, saturated = noise.shift_input(samples, shift)
    assert int(np.asarray(got)[1, 1234]) == expected
    assert np.count_nonzero(np.asarray(got)) == 1
    assert saturated


# ------------------------------------------------------------------
# Tone power
# ------------------------------------------------------------------

def test_power_exact_at_the_18_bit_extremes():
    parts = [TONE_LIMIT, -TONE_LIMIT, 0, 1, -1, 1 << 16, -(1 << 16), 92681, -92682]
    pairs = [(a, b) for a in parts for b in parts]
    tones_i = np.array([a for a, _ in pairs], dtype=np.int64)
    tones_q = np.array([b for _, b in pairs], dtype=np.int64)
    got = as_ints(noise.tone_power(tones_i, tones_q))
    assert got == [a * a + b * b for a, b in pairs]
    assert max(got) == LARGEST_POWER == 34359214082
    assert max(got) < 1 << 35


def test_power_of_random_tones():
    rng = np.random.default_rng(31)
    tones_i, tones_q = random_tones(rng, 8)
    got = np.asarray(noise.tone_power(tones_i, tones_q))
    assert got.shape == (8, TONES)
    expected = [int(a) ** 2 + int(b) ** 2 for a, b in zip(tones_i.reshape(-1), tones_q.reshape(-1))]
    assert as_ints(got) == expected


# ------------------------------------------------------------------
# Power accumulation
# ------------------------------------------------------------------

@pytest.mark.parametrize("avg_log2, settle", [(0, 0), (0, 3), (1, 0), (3, 2), (5, 1)])
def test_power_sums_of_2_to_the_n_symbols_after_settle(avg_log2, settle):
    rng = np.random.default_rng(100 + avg_log2 * 10 + settle)

    # two more symbols than needed, which must be ignored
    tones = random_tones(rng, settle + (1 << avg_log2) + 2)
    sums, overflow = noise.accumulate_power(tones, avg_log2, settle)
    expected, saturated = reference_power_sums(tones, avg_log2, settle)
    assert as_ints(sums) == expected
    assert not saturated and not overflow


def test_power_symbols_arriving_in_pieces():
    rng = np.random.default_rng(32)
    tones = random_tones(rng, 16)
    unit = noise.PowerAverager(3, settle=3)
    for begin, end in ((0, 1), (1, 2), (2, 5), (5, 10)):
        unit.push(tones[0][begin:end], tones[1][begin:end])
        assert not unit.done
    unit.push(tones[0][10:11], tones[1][10:11])
    assert unit.done

    # symbols after the last one are not added
    unit.push(tones[0][11:16], tones[1][11:16])
    expected, _ = reference_power_sums(tones, 3, 3)
    assert as_ints(unit.sums) == expected
    assert not unit.overflow


def test_power_saturates_at_a_narrow_width():
    width = 38
    tones_i = np.zeros((16, TONES), dtype=np.int64)
    tones_q = np.zeros((16, TONES), dtype=np.int64)
    tones_i[:, 5], tones_q[:, 5] = TONE_LIMIT, -TONE_LIMIT
    tones_i[:, 6] = TONE_LIMIT
    tones_i[:, 7], tones_q[:, 7] = 1000, 7
    sums, overflow = noise.accumulate_power((tones_i, tones_q), 4, 0, power_w=width)
    got = as_ints(sums)
    assert got[5] == (1 << width) - 1
    assert got[6] == 16 * TONE_LIMIT ** 2
    assert got[7] == 16 * (1000 ** 2 + 49)
    assert got.count(0) == TONES - 3
    assert overflow

    # eight symbols of the largest power stay just inside 38 bits
    sums, overflow = noise.accumulate_power((tones_i, tones_q), 3, 0, power_w=width)
    assert as_ints(sums)[5] == 8 * LARGEST_POWER < (1 << width) - 1
    assert not overflow


@pytest.mark.parametrize("avg_log2, saturated", [(5, False), (6, True)])
def test_bench_width_40_saturates_from_n_6(avg_log2, saturated):
    width = 40
    block = np.full((1 << avg_log2, TONES), TONE_LIMIT, dtype=np.int64)
    sums, overflow = noise.accumulate_power((block, -block), avg_log2, 0, power_w=width)
    total = (1 << avg_log2) * LARGEST_POWER
    assert set(as_ints(sums)) == {min(total, (1 << width) - 1)}
    assert bool(overflow) == saturated == (total > (1 << width) - 1)


def test_saturation_flag_is_sticky_and_cleared_by_a_new_start():
    width = 38
    big = np.zeros((1, TONES), dtype=np.int64)
    big[0, 900] = TONE_LIMIT
    small = np.ones((1, TONES), dtype=np.int64)
    small[0, 900] = 0
    unit = noise.PowerAverager(5, power_w=width)
    for _ in range(8):
        unit.push(np.vstack([big, big]), np.vstack([big, big]))
    assert unit.overflow

    # a saturated tone that gets no more power keeps the flag set
    for _ in range(16):
        assert not unit.done
        unit.push(small, small)
        assert unit.overflow
    assert unit.done
    assert as_ints(unit.sums)[900] == (1 << width) - 1
    assert as_ints(unit.sums)[0] == 16 * 2

    # a new start clears it
    fresh = noise.PowerAverager(5, power_w=width)
    fresh.push(np.ones((32, TONES), dtype=np.int64), np.ones((32, TONES), dtype=np.int64))
    assert fresh.done and not fresh.overflow


def test_sum_reaching_the_limit_exactly_is_not_a_saturation():
    # 2 (2^17 - 1)^2 twice, then 1023^2 + 45^2 + 4^2 + 1^2, is 2^36 - 1
    width = 36
    tones_i = np.zeros((4, TONES), dtype=np.int64)
    tones_q = np.zeros((4, TONES), dtype=np.int64)
    tones_i[:, 3] = (TONE_LIMIT, -TONE_LIMIT, 1023, 4)
    tones_q[:, 3] = (TONE_LIMIT, TONE_LIMIT, -45, 1)
    sums, overflow = noise.accumulate_power((tones_i, tones_q), 2, 0, power_w=width)
    assert as_ints(sums)[3] == (1 << width) - 1
    assert not overflow

    tones_q[3, 3] = 2
    sums, overflow = noise.accumulate_power((tones_i, tones_q), 2, 0, power_w=width)
    assert as_ints(sums)[3] == (1 << width) - 1
    assert overflow


def test_no_saturation_at_51_bits_for_2_16_symbols_of_the_largest_power():
    block = np.full((1024, TONES), TONE_LIMIT, dtype=np.int64)
    block[:, 1::2] = -TONE_LIMIT
    unit = noise.PowerAverager(16)
    for _ in range(64):
        assert not unit.done
        unit.push(block, -block)
    assert unit.done
    expected = (1 << 16) * LARGEST_POWER
    assert set(as_ints(unit.sums)) == {expected}
    assert expected == (1 << 51) - (1 << 35) + (1 << 17)
    assert not unit.overflow


@pytest.mark.parametrize("avg_log2", [0, 1, 7, 15, 16])
def test_power_normalization_shift(avg_log2):
    largest = LARGEST_POWER << avg_log2
    values = np.array([largest, 0, 1, 12345, largest - 1, 1 << (34 + avg_log2)], dtype=np.uint64)
    got = as_ints(noise.normalize_power(values, avg_log2))
    assert got == [int(v) << (16 - avg_log2) for v in values]
    assert got[0] == LARGEST_POWER << 16
    assert max(got) < 1 << 51


# ------------------------------------------------------------------
# Samples through the whole noise path
# ------------------------------------------------------------------

@pytest.mark.parametrize("shift", [0, 1, 2, 3])
def test_samples_through_the_noise_path(shift):
    rng = np.random.default_rng(40 + shift)
    symbols = np.rint(rng.normal(0.0, 150.0, (6, N))).astype(np.int64)
    sums, overflow, lane_overflow = noise.noise_samples_to_sums(symbols, shift, 2, settle=1)
    expected, expected_lane = reference_noise_sums(symbols, shift, 2, 1)
    assert as_ints(sums) == expected
    assert not overflow and not lane_overflow and not expected_lane


@pytest.mark.parametrize("shift, lane_overflow", [(2, False), (3, True)])
def test_input_shift_saturation_sets_the_lane_flag(shift, lane_overflow):
    # 1100 x 8 leaves the 14-bit range and 1100 x 4 does not
    symbols = np.zeros((2, N), dtype=np.int64)
    symbols[1, 77] = 1100
    symbols[0, 5] = -3
    sums, overflow, got_lane = noise.noise_samples_to_sums(symbols, shift, 1)
    expected, expected_lane = reference_noise_sums(symbols, shift, 1, 0)
    assert as_ints(sums) == expected
    assert bool(got_lane) == expected_lane == lane_overflow
    assert not overflow


def test_settle_symbol_saturation_sets_the_lane_flag():
    rng = np.random.default_rng(43)
    symbols = np.rint(rng.normal(0.0, 100.0, (3, N))).astype(np.int64)
    symbols[0, 100] = 5000
    sums, overflow, lane_overflow = noise.noise_samples_to_sums(symbols, 2, 1, settle=1)
    expected, _ = reference_noise_sums(symbols[1:], 2, 1, 0)
    assert as_ints(sums) == expected
    assert lane_overflow and not overflow


def test_transform_saturation_sets_the_lane_flag():
    # one tone of 2000 LSB saturates the lane output (limit 1023 LSB)
    samples = np.rint(2000 * np.cos(2 * np.pi * 100 * np.arange(N) / N)).astype(np.int64)
    symbols = np.vstack([samples, samples])
    sums, overflow, lane_overflow = noise.noise_samples_to_sums(symbols, 0, 1)
    expected, expected_lane = reference_noise_sums(symbols, 0, 1, 0)
    assert as_ints(sums) == expected
    assert expected_lane and lane_overflow and not overflow


# ------------------------------------------------------------------
# Coherent path unchanged
# ------------------------------------------------------------------

def echo_symbols(count, seed=2024):
    """Test symbol through a short integer echo, with small noise."""
    symbol = np.array(golden.symbol(), dtype=np.int64)
    echo = (3 * np.roll(symbol, 7) - 2 * np.roll(symbol, 40) + np.roll(symbol, 300)) >> 3
    rng = np.random.default_rng(seed)
    return np.clip(echo + rng.integers(-4, 5, (count, N)), -SAMPLE_LIMIT, SAMPLE_LIMIT)


def digest(values):
    return hashlib.sha256(repr(values).encode()).hexdigest()


# sums of echo_symbols(66) at n = 6 after 2 settle symbols, from commit
# 8793ee8 before the noise mode (averager sums, then the record of port 3)
RELEASE_SUMS = "938621495acc2d129b8eb903b8830347a2e78b99d86e3de54d89814a495c0002"
RELEASE_RECORD = "1003310927472f88071ae5cb30ae51fb7e5c3080eae4d1e49eb5f34f02baefdf"


def test_coherent_sums_follow_the_transform():
    symbols = echo_symbols(6, seed=7)
    flags, lane_flags = {}, {}
    got = averager.average_samples(symbols, 2, 1, flags, lane_flags)
    want_i, want_q = [0] * TONES, [0] * TONES
    for samples in symbols[1:5]:
        re, im, _ = golden.transform(samples.tolist(), [0] * N, LANE_MASK)
        want_i = [a + b for a, b in zip(want_i, golden.natural(re)[:TONES])]
        want_q = [a + b for a, b in zip(want_q, golden.natural(im)[:TONES])]
    assert as_ints(got[0]) == want_i and as_ints(got[1]) == want_q
    assert not flags.get("overflow") and not lane_flags.get("overflow")


def test_coherent_sums_unchanged_from_the_release():
    symbols = echo_symbols(66)
    sums = averager.average_samples(symbols, 6, 2)
    assert digest([as_ints(sums[0]), as_ints(sums[1])]) == RELEASE_SUMS

    unit = engine.Engine()
    unit.average_symbols(3, symbols, 6, 2)
    unit.store_meas(3)
    words = unit.memory.read(0x048000 + 3 * 8192, 8192)
    assert digest(as_ints(words)) == RELEASE_RECORD


def test_echo_run_after_a_noise_run_is_unchanged():
    unit = engine.Engine(engine.Settings(mode=capture.SILICON))
    rng = np.random.default_rng(44)
    quiet = np.rint(rng.normal(0.0, 400.0, (4, N))).astype(np.int64)
    unit.noise_run({3: engine.silicon_stream(quiet, 0)}, 2, settle=0, shift=3)
    assert noise.is_noise_record(unit.memory.read(0x048000 + 3 * 8192, 8192))

    unit.average_symbols(3, echo_symbols(66), 6, 2)
    unit.store_meas(3)
    words = unit.memory.read(0x048000 + 3 * 8192, 8192)
    assert digest(as_ints(words)) == RELEASE_RECORD
