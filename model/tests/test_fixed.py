# ------------------------------------------------------------------
# test_fixed.py - rounding, saturation, truncation and division
# ------------------------------------------------------------------
import numpy as np
import pytest

from model.selt import calibration, fixed


# round: add half an LSB, then shift right arithmetically
@pytest.mark.parametrize("value, shift, expected", [
    (0, 1, 0), (1, 1, 1), (2, 1, 1), (3, 1, 2),
    (-1, 1, 0), (-2, 1, -1), (-3, 1, -1), (-4, 1, -2),
    (-5, 2, -1), (-6, 2, -1), (-7, 2, -2), (6, 2, 2), (5, 2, 1),
    (32767, 16, 0), (32768, 16, 1), (-32768, 16, 0), (-32769, 16, -1),
    (131071, 1, 65536), (-131071, 1, -65535), (7, 0, 7), (-7, 0, -7),
    ((1 << 70) + (1 << 15), 16, (1 << 54) + 1), (-(1 << 70) - (1 << 15), 16, -(1 << 54)),
])
def test_round_rule(value, shift, expected):
    assert fixed.round_shift(value, shift) == expected


def test_round_rule_on_arrays_matches_scalar():
    values = np.arange(-4100, 4100, dtype=np.int64)
    for shift in (1, 3, 12):
        got = fixed.round_shift(values, shift)
        assert list(got) == [(int(v) + (1 << (shift - 1))) // (1 << shift) for v in values]


def test_round_rule_ties_go_up_not_away():
    assert fixed.round_shift(-1, 1) == 0
    assert fixed.round_shift(1, 1) == 1
    assert fixed.round_shift(-3, 1) == -1


@pytest.mark.parametrize("width", [14, 18, 36])
def test_symmetric_saturation_bounds(width):
    limit = (1 << (width - 1)) - 1
    values = np.array([-(1 << (width - 1)), -limit, -1, 0, 1, limit, 1 << (width - 1)],
                      dtype=np.int64)
    flags = {}
    got = fixed.sat(values, width, flags)
    assert list(got) == [-limit, -limit, -1, 0, 1, limit, limit]
    assert flags.get("overflow") is True


@pytest.mark.parametrize("width", [14, 18, 36])
def test_saturation_at_limit_sets_no_flag(width):
    limit = (1 << (width - 1)) - 1
    flags = {}
    got = fixed.sat(np.array([-limit, limit], dtype=np.int64), width, flags)
    assert list(got) == [-limit, limit]
    assert not flags.get("overflow")


def test_saturation_of_wide_values():
    flags = {}
    got = fixed.sat(np.array([1 << 70, -(1 << 71)], dtype=object), 36, flags)
    assert [int(v) for v in got] == [(1 << 35) - 1, -((1 << 35) - 1)]
    assert flags["overflow"]


def test_saturation_flag_stays_set():
    flags = {"overflow": True}
    fixed.sat(np.array([0, 5]), 18, flags)
    assert flags["overflow"]


# truncate: arithmetic shift, toward minus infinity
def test_truncate_rule_in_calibration_shift():
    # open = load + 1 and short = load make den = num = D exactly
    d = -(1 << 20) - 1
    _, _, detail, _, _ = calibration.calibrate_tone((1, 0), (0, 0), (0, 0), (d, 0), 0)
    assert detail.shift == 4
    assert (detail.den_re, detail.num_re) == (-65537, -65537)
    _, _, detail, _, _ = calibration.calibrate_tone((1, 0), (0, 0), (0, 0), (0, d), 0)
    assert (detail.den_im, detail.num_im) == (-65537, -65537)


def test_denominator_shift_truncates_negative_values():
    # -2^17 lies outside +-(2^17 - 1), and one shift gives -2^16
    assert calibration.den_shift(-(1 << 17), 0) == 1
    assert calibration.den_shift(-(1 << 17) + 1, 0) == 0
    assert calibration.den_shift(0, (1 << 17) - 1) == 0
    assert calibration.den_shift(0, 1 << 17) == 1
    # -(2^18 + 1) >> 1 is -(2^17 + 1), so a second shift is needed
    assert calibration.den_shift(-(1 << 18) - 1, 0) == 2


# divide: quotient of magnitudes, sign applied after
@pytest.mark.parametrize("x, p, frac, expected", [
    (7, 2, 0, 3), (-7, 2, 0, -3), (-1, 3, 0, 0), (1, 3, 0, 0),
    (-1, 3, 16, -21845), (1, 3, 16, 21845), (-65536, 65536, 16, -65536),
    (5, 65536, 16, 5), (-(1 << 90) - 1, 1 << 60, 16, -(1 << 46)),
])
def test_divide_rule(x, p, frac, expected):
    assert calibration.divq(x, p, frac) == expected


def test_bit_reverse():
    assert fixed.bitrev(0, 11) == 0
    assert fixed.bitrev(1, 11) == 1024
    assert fixed.bitrev(2, 11) == 512
    assert fixed.bitrev(1024, 11) == 1
    assert fixed.bitrev(0b10110000001, 11) == 0b10000001101
    table = fixed.bitrev_table(11)
    assert sorted(table) == list(range(2048))
    assert all(table[table[i]] == i for i in range(2048))
