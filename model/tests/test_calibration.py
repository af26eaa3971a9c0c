# ------------------------------------------------------------------
# test_calibration.py - open-short-load calibration rules
# ------------------------------------------------------------------
import math
from fractions import Fraction

import numpy as np
import pytest

import golden
from model.selt import calibration

TONES = 1024
LIMIT = (1 << 17) - 1
LEGAL_SUM = 65536 * LIMIT


def legal_sums(rng, avg_log2, spread=1.0):
    bound = int(spread * (LIMIT << avg_log2))
    return (rng.integers(-bound, bound + 1, TONES), rng.integers(-bound, bound + 1, TONES))


def run_both(sums, logs, den_floor=48, gamma_frac=16):
    result = calibration.calibrate(*sums, *logs, den_floor=den_floor, gamma_frac=gamma_frac)
    expected = golden.calibrate(*sums, logs, den_floor=den_floor, gamma_frac=gamma_frac)
    return result, expected


def assert_same(result, expected):
    assert result.gamma_re.tolist() == expected["gamma_re"]
    assert result.gamma_im.tolist() == expected["gamma_im"]
    assert result.mask.astype(int).tolist() == expected["mask"]
    details = [(d.shift, d.den_re, d.den_im, d.num_re, d.num_im) if not d.masked
               else (0, 0, 0, 0, 0) for d in result.details]
    assert details == expected["details"]
    assert result.mask_count == expected["mask_count"]
    assert result.mask_flag == expected["mask_flag"]
    assert result.overflow == expected["overflow"]


def tone_sums(values, avg_log2=16):
    """Four (I, Q) sum arrays from {tone: (open, short, load, meas)} of complex ints."""
    rng = np.random.default_rng(len(values))
    sums = [legal_sums(rng, avg_log2) for _ in range(4)]
    for tone, standards in values.items():
        for part, value in zip(sums, standards):
            part[0][tone] = int(value.real) if isinstance(value, complex) else value
            part[1][tone] = int(value.imag) if isinstance(value, complex) else 0
    return sums


# ------------------------------------------------------------------
# Bit for bit against the integer reference
# ------------------------------------------------------------------

def test_random_full_range_at_n_16():
    rng = np.random.default_rng(31)
    sums = [legal_sums(rng, 16) for _ in range(4)]
    result, expected = run_both(sums, (16, 16, 16, 16), den_floor=0)
    assert_same(result, expected)
    assert result.overflow


@pytest.mark.parametrize("logs, den_floor", [((3, 7, 0, 5), 48), ((0, 0, 0, 0), 20),
                                             ((16, 1, 9, 12), 55), ((2, 2, 2, 2), 75)])
def test_random_mixed_n(logs, den_floor):
    rng = np.random.default_rng(sum(logs) + den_floor)
    sums = [legal_sums(rng, n, 0.3) for n in logs]
    result, expected = run_both(sums, logs, den_floor)
    assert_same(result, expected)


def test_well_conditioned_front_end_with_gamma_frac_14():
    sums, logs, _ = synthetic_port(seed=5, logs=(4, 4, 4, 6))
    result, expected = run_both(sums, logs, gamma_frac=14)
    assert_same(result, expected)


def test_edge_tones_bit_exact():
    big = 1 << 20
    sums = tone_sums({
        1: (200, -200, 0, LEGAL_SUM),
        2: (big, -big, 0, 3 * big),
        3: (big, -big, 0, -3 * big),
        4: (1, 0, 0, 0),
        5: (0, 0, 0, 0),
        6: (complex(big, -big), complex(-big, big), 0, complex(0, 5 * big)),
        7: (LEGAL_SUM, -LEGAL_SUM, -LEGAL_SUM, LEGAL_SUM),
        8: (-LEGAL_SUM, LEGAL_SUM, LEGAL_SUM, -LEGAL_SUM),
    })
    for den_floor in (0, 17, 40, 48, 70):
        result, expected = run_both(sums, (16, 16, 16, 16), den_floor)
        assert_same(result, expected)


# ------------------------------------------------------------------
# Masks, floor and flags
# ------------------------------------------------------------------

def factor_pair(target):
    """Two factors of 2^F or 2^F - 1, each below 2^35."""
    if target < 1 << 34:
        return 1, target
    half = target.bit_length() // 2
    if target & (target - 1) == 0:
        return 1 << half, target >> half
    return (1 << half) - 1, (1 << half) + 1


@pytest.mark.parametrize("den_floor", [0, 1, 17, 34, 48, 68])
def test_floor_boundary(den_floor):
    # open = load + A and short = load give den = num = A D
    values = {}
    tone = 1
    for target in ((1 << den_floor) - 1, 1 << den_floor):
        a, d = factor_pair(target)
        assert a * d == target
        for turn in (1, -1, 1j, -1j):
            values[tone] = (a, 0, 0, complex(d * turn))
            tone += 1
    sums = tone_sums(values)
    result, expected = run_both(sums, (16, 16, 16, 16), den_floor)
    assert_same(result, expected)
    assert result.mask[1:5].all()
    assert not result.mask[5:9].any()
    assert result.gamma_re[5:9].tolist() == [65536] * 4


def test_floor_71_masks_every_tone():
    rng = np.random.default_rng(41)
    sums = [legal_sums(rng, 16) for _ in range(4)]
    for part in sums:
        part[0][:] = np.where(part[0] >= 0, LEGAL_SUM, -LEGAL_SUM)
    result = calibration.calibrate(*sums, 16, 16, 16, 16, den_floor=71)
    assert result.mask.all()
    assert result.mask_count == 1023 and result.mask_flag
    assert not result.overflow
    assert not result.gamma_re.any() and not result.gamma_im.any()


def test_dc_is_always_masked_and_not_counted():
    big = 1 << 20
    values = {tone: (big, 0, 0, big) for tone in range(1, TONES)}
    values[0] = (200, -200, 0, LEGAL_SUM)
    sums = tone_sums(values)
    result = calibration.calibrate(*sums, 16, 16, 16, 16, den_floor=0)
    assert result.mask[0] and not result.mask[1:].any()
    assert (result.gamma_re[0], result.gamma_im[0]) == (0, 0)
    assert result.mask_count == 0 and not result.mask_flag

    # tone 0 would saturate num_k and Gamma, yet sets no flag
    assert not golden.calibrate(*sums, (16, 16, 16, 16), den_floor=0)["overflow"]
    assert not result.overflow


def test_numerator_and_gamma_saturation():
    big = 1 << 20
    sums = tone_sums({1: (200, -200, 0, 1 << 34), 2: (big, -big, 0, 3 * big),
                      3: (big, -big, 0, -3 * big)})
    for part in sums:
        part[0][4:] = 0
        part[1][4:] = 0
    result = calibration.calibrate(*sums, 16, 16, 16, 16, den_floor=0)
    detail = result.details[1]
    assert detail.shift == 0 and detail.num_re == (1 << 35) - 1
    assert result.gamma_re[1] == LIMIT
    assert result.details[2].num_re == 3 << 16
    assert result.gamma_re[2:4].tolist() == [LIMIT, -LIMIT]
    assert result.overflow

    # the same tones under the floor set no flag
    masked = calibration.calibrate(*sums, 16, 16, 16, 16, den_floor=42)
    assert masked.mask[1:4].all() and not masked.overflow


def test_widths_of_intermediate_values():
    rng = np.random.default_rng(43)
    sums = [legal_sums(rng, 16) for _ in range(4)]
    result = calibration.calibrate(*sums, 16, 16, 16, 16, den_floor=0)
    for detail in result.details[1:]:
        assert 0 <= detail.shift <= 55
        assert max(abs(detail.den_re), abs(detail.den_im)) <= LIMIT
        assert max(abs(detail.num_re), abs(detail.num_im)) <= (1 << 35) - 1
        assert detail.den_re ** 2 + detail.den_im ** 2 < 1 << 35
    assert np.abs(result.gamma_re).max() <= LIMIT and np.abs(result.gamma_im).max() <= LIMIT


def test_normalization_makes_n_interchangeable():
    rng = np.random.default_rng(44)
    sums = [legal_sums(rng, 4) for _ in range(4)]
    scaled = [(part[0] << 12, part[1] << 12) for part in sums]
    low = calibration.calibrate(*sums, 4, 4, 4, 4)
    high = calibration.calibrate(*scaled, 16, 16, 16, 16)
    assert low.gamma_re.tolist() == high.gamma_re.tolist()
    assert low.gamma_im.tolist() == high.gamma_im.tolist()


# ------------------------------------------------------------------
# Accuracy against known reflections
# ------------------------------------------------------------------

def synthetic_port(seed, logs=(16, 16, 16, 16), scale=2.0 ** 31):
    """Sums of an error box with directivity e00, tracking t and match e11."""
    rng = np.random.default_rng(seed)
    tones = np.arange(TONES)
    e00 = 0.3 * np.exp(1j * 0.01 * tones)
    track = 0.8 * np.exp(-1j * 0.02 * tones)
    e11 = 0.2 * np.exp(1j * 0.005 * tones)
    gamma = rng.uniform(0, 1, TONES) * np.exp(1j * rng.uniform(-np.pi, np.pi, TONES))
    responses = [e00 + track / (1 - e11), e00 - track / (1 + e11), e00,
                 e00 + track * gamma / (1 - e11 * gamma)]
    sums = []
    for response, n in zip(responses, logs):
        value = response * scale / 2 ** (16 - n)
        sums.append((np.round(value.real).astype(np.int64), np.round(value.imag).astype(np.int64)))
    return sums, logs, gamma


def exact_gamma(sums, logs, tone):
    on, sn, ln, mn = [complex(int(part[0][tone]) << (16 - n), int(part[1][tone]) << (16 - n))
                      for part, n in zip(sums, logs)]
    d, a, b = mn - ln, on - ln, sn - ln
    num = d * (a - b)
    den = (a + b) * d - 2 * a * b
    return num / den


def error_bound(detail, gamma):
    """Truncating den and num to den_k leaves sqrt(2)(1 + |Gamma|)/|den_k|,
    the quotient one more LSB in each part."""
    return math.sqrt(2) * ((1 + abs(gamma)) * 65536 / math.hypot(detail.den_re, detail.den_im) + 1)


def test_known_gamma_recovered():
    sums, logs, gamma = synthetic_port(seed=1)
    result = calibration.calibrate(*sums, *logs)
    assert result.mask_count == 0
    errors = []
    for tone in range(1, TONES):
        got = complex(result.gamma_re[tone], result.gamma_im[tone])
        error = abs(got - 65536 * exact_gamma(sums, logs, tone))
        assert error <= error_bound(result.details[tone], gamma[tone]), tone
        assert abs(got - 65536 * gamma[tone]) <= error_bound(result.details[tone], gamma[tone]) + 0.01
        errors.append(error)
    assert math.sqrt(np.mean(np.square(errors))) < 3.0


def test_known_gamma_at_different_n():
    sums, logs, gamma = synthetic_port(seed=2, logs=(12, 14, 10, 13))
    result = calibration.calibrate(*sums, *logs)
    for tone in range(1, TONES):
        got = complex(result.gamma_re[tone], result.gamma_im[tone])
        bound = error_bound(result.details[tone], gamma[tone])
        assert abs(got - 65536 * exact_gamma(sums, logs, tone)) <= bound


@pytest.mark.parametrize("standard, target", [(0, 1), (1, -1), (2, 0)])
def test_ideal_standards(standard, target):
    sums, logs, _ = synthetic_port(seed=3)
    measured = sums[:3] + [sums[standard]]
    result = calibration.calibrate(*measured, *logs)
    assert result.mask_count == 0
    for tone in range(1, TONES):
        got = complex(result.gamma_re[tone], result.gamma_im[tone])
        if target == 0:
            assert got == 0
        elif target == 1:
            # num equals den, so both truncate alike
            assert got == 65536
        else:
            assert abs(got + 65536) <= error_bound(result.details[tone], 1)


def test_exact_fraction_reference_agrees():
    # one tone through exact rational arithmetic, away from the float path
    sums, logs, _ = synthetic_port(seed=4)
    result = calibration.calibrate(*sums, *logs)
    tone = 321
    on, sn, ln, mn = [(int(part[0][tone]), int(part[1][tone])) for part in sums]
    d = (mn[0] - ln[0], mn[1] - ln[1])
    a = (on[0] - ln[0], on[1] - ln[1])
    b = (sn[0] - ln[0], sn[1] - ln[1])
    num = golden.complex_product(d, (a[0] - b[0], a[1] - b[1]))
    first = golden.complex_product((a[0] + b[0], a[1] + b[1]), d)
    second = golden.complex_product(a, b)
    den = (first[0] - 2 * second[0], first[1] - 2 * second[1])
    power = den[0] ** 2 + den[1] ** 2
    exact_re = Fraction(num[0] * den[0] + num[1] * den[1], power) * 65536
    exact_im = Fraction(num[1] * den[0] - num[0] * den[1], power) * 65536
    bound = error_bound(result.details[tone], 1)
    assert abs(float(exact_re) - result.gamma_re[tone]) <= bound
    assert abs(float(exact_im) - result.gamma_im[tone]) <= bound
