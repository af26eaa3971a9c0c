# ------------------------------------------------------------------
# test_fft.py - 2048-point radix-2^2 transform rules
# ------------------------------------------------------------------
import math

import numpy as np
import pytest

import golden
from model.selt import fft, tables

N = 2048
LANE_MASK = (1 << 3) | (1 << 5) | (1 << 7)
REFLECTOGRAM_MASK = 0x1FF
ALL_SCALED = 0x7FF
LIMIT = (1 << 17) - 1
BITREV = [golden.bitrev(p, 11) for p in range(N)]


def model_natural(x_re, x_im, mask):
    flags = {}
    re, im = fft.fft_natural(np.asarray(x_re, np.int64), np.asarray(x_im, np.int64), mask, flags)
    return re + 1j * im, bool(flags.get("overflow"))


def check_against_numpy(x_re, x_im, mask):
    got, overflow = model_natural(x_re, x_im, mask)
    assert not overflow
    error = np.abs(got - golden.exact_dft(x_re, x_im, mask))
    rms_bound, peak_bound = golden.error_bounds(x_re, x_im, mask)
    rms = math.sqrt(np.mean(error ** 2))
    assert rms <= rms_bound, (rms, rms_bound)
    assert error.max() <= peak_bound, (error.max(), peak_bound)
    return rms, rms_bound


# ------------------------------------------------------------------
# Against the exact transform
# ------------------------------------------------------------------

def test_lane_symbol_against_numpy():
    symbol = tables.load_symbol()
    check_against_numpy(symbol, np.zeros(N), LANE_MASK)


@pytest.mark.parametrize("mask, amplitude", [
    (LANE_MASK, 2000), (REFLECTOGRAM_MASK, 50000), (ALL_SCALED, 60000), (0, 30),
])
def test_random_input_against_numpy(mask, amplitude):
    rng = np.random.default_rng(mask + amplitude)
    x_re = rng.integers(-amplitude, amplitude + 1, N)
    x_im = rng.integers(-amplitude, amplitude + 1, N)
    check_against_numpy(x_re, x_im, mask)


def test_real_noise_lane_against_numpy():
    rng = np.random.default_rng(7)
    samples = np.clip(np.round(rng.normal(0, 2000, N)), -8191, 8191).astype(np.int64)
    check_against_numpy(samples, np.zeros(N), LANE_MASK)


def test_bound_is_tight_enough_to_see_a_wrong_twiddle():
    # a single wrong twiddle sign must exceed the bound
    x_re = np.zeros(N, dtype=np.int64)
    x_re[1] = 1000
    exact = golden.exact_dft(x_re, np.zeros(N), 0)
    wrong = exact.copy()
    wrong[1::4] = np.conj(wrong[1::4])
    rms = math.sqrt(np.mean(np.abs(wrong - exact) ** 2))
    assert rms > golden.error_bounds(x_re, np.zeros(N), 0)[0]


# ------------------------------------------------------------------
# Output order and exact paths
# ------------------------------------------------------------------

def test_output_is_bit_reversed():
    x_re = np.zeros(N, dtype=np.int64)
    x_re[1] = 1000
    re, im = fft.fft_bitreversed(x_re, np.zeros(N, dtype=np.int64), 0)
    exact = golden.exact_dft(x_re, np.zeros(N), 0)
    for p in range(N):
        assert abs(complex(re[p], im[p]) - exact[BITREV[p]]) < 2.0

    natural_re, natural_im = fft.fft_natural(x_re, np.zeros(N, dtype=np.int64), 0)
    assert np.array_equal(natural_re[BITREV], re)
    assert np.array_equal(natural_im[BITREV], im)


@pytest.mark.parametrize("position, value", [(0, 131071), (512, -98765), (1024, 77777),
                                             (1536, -131071)])
def test_rotations_by_one_and_minus_j_are_exact(position, value):
    # an impulse at a multiple of 512 meets only rotations by 1 and -j
    x_re = np.zeros(N, dtype=np.int64)
    x_re[position] = value
    got, overflow = model_natural(x_re, np.zeros(N), 0)
    assert not overflow
    step = (-1j) ** (position // 512)
    expected = value * step ** np.arange(N)
    assert np.array_equal(got, np.round(expected))


def test_minus_j_twiddle_rotation_is_exact():
    # W^512 rotates quarter 1 of the first pair, so bins 4k + 2 are exact
    value = 123457
    x_re = np.zeros(N, dtype=np.int64)
    x_re[256] = value
    got, _ = model_natural(x_re, np.zeros(N), 0)
    k = np.arange(N // 4)
    expected = -1j * value * (-1.0) ** k
    assert np.array_equal(got[4 * k + 2], expected)


def test_lane_impulse_rounds_three_times():
    value = 8191
    x_re = np.zeros(N, dtype=np.int64)
    x_re[0] = value
    expected = value
    for _ in range(3):
        expected = golden.round_shift(expected, 1)
    re, im = fft.lane_transform(x_re)
    assert np.all(re == expected) and np.all(im == 0)

    x_re[0] = -value
    expected = -value
    for _ in range(3):
        expected = golden.round_shift(expected, 1)
    re, im = fft.lane_transform(x_re)
    assert expected == -1023
    assert np.all(re == expected)


def test_linearity_on_exact_paths():
    rng = np.random.default_rng(3)
    first = np.zeros(N, dtype=np.int64)
    second = np.zeros(N, dtype=np.int64)
    first[::512] = rng.integers(-8000, 8000, 4)
    second[::512] = rng.integers(-8000, 8000, 4)
    sum_first, _ = model_natural(first, np.zeros(N), 0)
    sum_second, _ = model_natural(second, np.zeros(N), 0)
    both, _ = model_natural(first + second, np.zeros(N), 0)
    assert np.array_equal(both, sum_first + sum_second)

    # a shift by 512 samples multiplies bin k by (-j)^k
    shifted, _ = model_natural(np.roll(first, 512), np.zeros(N), 0)
    quarter_turns = np.array([1, -1j, -1, 1j])[np.arange(N) % 4]
    assert np.array_equal(shifted, sum_first * quarter_turns)


# ------------------------------------------------------------------
# Saturation
# ------------------------------------------------------------------

def tone(amplitude, bin_index):
    n = np.arange(N)
    return np.round(amplitude * np.cos(2 * np.pi * bin_index * n / N)).astype(np.int64)


def test_full_scale_tone_saturates_and_flags():
    flags = {}
    re, im = fft.lane_transform(tone(8191, 100), flags)
    assert flags.get("overflow") is True
    assert re[100] == LIMIT
    assert np.all(np.abs(re) <= LIMIT) and np.all(np.abs(im) <= LIMIT)


def test_tone_below_full_scale_sets_no_flag():
    # 1000 * 2048 / 2 / 8 = 128,000 stays below 2^17 - 1
    flags = {}
    re, _ = fft.lane_transform(tone(1000, 100), flags)
    assert not flags.get("overflow")
    assert abs(re[100] - 128000) <= 2


def test_negative_full_scale_saturates_symmetrically():
    flags = {}
    re, im = fft.lane_transform(np.full(N, -8191, dtype=np.int64), flags)
    assert flags["overflow"]
    assert re[0] == -LIMIT
    assert re.min() >= -LIMIT and im.min() >= -LIMIT


def test_saturated_random_input_never_reaches_negative_full_scale():
    rng = np.random.default_rng(11)
    flags = {}
    re, im = fft.fft_bitreversed(rng.integers(-LIMIT, LIMIT + 1, N),
                                 rng.integers(-LIMIT, LIMIT + 1, N), 0, flags)
    assert flags["overflow"]
    assert min(re.min(), im.min()) == -LIMIT
    assert max(re.max(), im.max()) == LIMIT


# ------------------------------------------------------------------
# Bit for bit against the element-by-element transform
# ------------------------------------------------------------------

def reference_inputs():
    rng = np.random.default_rng(5)
    symbol = tables.load_symbol()
    zeros = np.zeros(N, dtype=np.int64)
    return [
        ("symbol lane", symbol, zeros, LANE_MASK),
        ("noise lane", rng.integers(-8191, 8192, N), zeros, LANE_MASK),
        ("full-scale tone lane", tone(8191, 100), zeros, LANE_MASK),
        ("complex reflectogram", rng.integers(-40000, 40001, N), rng.integers(-40000, 40001, N),
         REFLECTOGRAM_MASK),
        ("saturating unscaled", rng.integers(-LIMIT, LIMIT + 1, N),
         rng.integers(-LIMIT, LIMIT + 1, N), 0),
        ("odd mask", rng.integers(-20000, 20001, N), rng.integers(-20000, 20001, N), 0x555),
    ]


@pytest.mark.parametrize("name, x_re, x_im, mask", reference_inputs(),
                         ids=[case[0] for case in reference_inputs()])
def test_bit_exact_against_loop_reference(name, x_re, x_im, mask):
    want_re, want_im, want_overflow = golden.transform(x_re, x_im, mask)
    flags = {}
    got_re, got_im = fft.fft_bitreversed(np.asarray(x_re, np.int64), np.asarray(x_im, np.int64),
                                         mask, flags)
    assert got_re.tolist() == want_re
    assert got_im.tolist() == want_im
    assert bool(flags.get("overflow")) == want_overflow


# ------------------------------------------------------------------
# Lane output
# ------------------------------------------------------------------

def test_lane_output_is_tones_0_to_1023():
    rng = np.random.default_rng(9)
    samples = rng.integers(-4000, 4001, (3, N))
    re, im = fft.lane_transform(samples)
    assert re.shape == (3, 1024)
    for row in range(3):
        want_re, want_im, _ = golden.transform(samples[row], [0] * N, LANE_MASK)
        assert re[row].tolist() == golden.natural(want_re)[:1024]
        assert im[row].tolist() == golden.natural(want_im)[:1024]


def test_lane_output_positions_are_even():
    # bins 0 to 1023 sit at the even positions of the bit-reversed output
    assert sorted(BITREV[0::2]) == list(range(1024))


def test_symbol_tone_level_and_headroom():
    flags = {}
    re, im = fft.lane_transform(tables.load_symbol(), flags)
    level = np.hypot(re, im)[2:1023]
    assert not flags.get("overflow")
    assert np.all(np.abs(level - 27150) < 0.005 * 27150)
    headroom = 20 * math.log10(LIMIT / level.mean())
    assert round(headroom, 1) == 13.7
