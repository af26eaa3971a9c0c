# ------------------------------------------------------------------
# test_averager.py - coherent averager and normalization rules
# ------------------------------------------------------------------
import numpy as np
import pytest

import golden
from model.selt import averager, calibration, fft

TONES = 1024
LIMIT = (1 << 17) - 1
SUM_LIMIT = (1 << 35) - 1


def random_tones(rng, symbols, spread=LIMIT):
    return (rng.integers(-spread, spread + 1, (symbols, TONES)),
            rng.integers(-spread, spread + 1, (symbols, TONES)))


def reference_sums(tones, avg_log2, settle):
    """S = sat36(S + X) tone by tone, the first symbol written."""
    sums, saturated = [], False
    for part in tones:
        column = []
        for t in range(TONES):
            total = int(part[settle][t])
            for symbol in range(settle + 1, settle + (1 << avg_log2)):
                total, hit = golden.saturate(total + int(part[symbol][t]), 36)
                saturated |= hit
            column.append(total)
        sums.append(column)
    return sums, saturated


@pytest.mark.parametrize("avg_log2, settle", [(0, 0), (0, 3), (1, 0), (3, 2), (5, 1)])
def test_sums_of_2_to_the_n_symbols_after_settle(avg_log2, settle):
    rng = np.random.default_rng(avg_log2 * 10 + settle)

    # two more symbols than needed, which must be ignored
    tones = random_tones(rng, settle + (1 << avg_log2) + 2)
    flags = {}
    got = averager.accumulate(tones, avg_log2, settle, flags)
    expected, saturated = reference_sums(tones, avg_log2, settle)
    assert got[0].tolist() == expected[0]
    assert got[1].tolist() == expected[1]
    assert not saturated and not flags.get("overflow")


def test_first_symbol_is_written():
    tones = (np.array([[LIMIT] * 512 + [-LIMIT] * 512, [5] * TONES]),
             np.array([[-LIMIT] * TONES, [7] * TONES]))
    got = averager.accumulate(tones, 0, 0)
    assert got[0].tolist() == tones[0][0].tolist()
    assert got[1].tolist() == tones[1][0].tolist()


def test_symbols_arriving_in_pieces():
    rng = np.random.default_rng(4)
    tones = random_tones(rng, 14)
    unit = averager.Averager(3, settle=3)
    for begin, end in ((0, 1), (1, 2), (2, 5), (5, 9), (9, 14)):
        unit.push(tones[0][begin:end], tones[1][begin:end])
    assert unit.done
    expected, _ = reference_sums(tones, 3, 3)
    assert unit.sum_i.tolist() == expected[0]
    assert unit.sum_q.tolist() == expected[1]


@pytest.mark.parametrize("avg_log2, largest, width", [
    (0, 131071, 18), (4, 2097136, 22), (8, 33554176, 26), (12, 536866816, 30),
    (16, 8589869056, 34),
])
def test_headroom_table_at_full_scale(avg_log2, largest, width):
    unit = averager.Averager(avg_log2)
    chunk = min(1 << avg_log2, 1024)
    positive = np.full((chunk, TONES), LIMIT, dtype=np.int64)
    negative = -positive
    while not unit.done:
        unit.push(positive, negative)
    assert unit.sum_i.min() == unit.sum_i.max() == largest
    assert unit.sum_q.min() == unit.sum_q.max() == -largest
    assert not unit.overflow
    assert largest.bit_length() + 1 == width


def test_symbol_reference_at_n_16_fits_32_bits():
    # a unit echo of the test symbol gives about 27,150 per tone
    re, im = fft.lane_transform(golden.symbol())
    largest = int(max(np.abs(re).max(), np.abs(im).max())) << 16
    assert abs(int(np.hypot(re, im)[2:1023].mean()) * 65536 - 1.78e9) < 0.01e9
    assert largest.bit_length() + 1 <= 32


def test_36_bit_saturation_is_symmetric_and_sticky():
    big = 1 << 34
    column_i = [big, big, -10, 3]
    column_q = [-big, -big, -big, 1]
    tones = (np.array([[v] * TONES for v in column_i], dtype=np.int64),
             np.array([[v] * TONES for v in column_q], dtype=np.int64))
    flags = {}
    got = averager.accumulate(tones, 2, 0, flags)
    assert flags["overflow"] is True

    # saturation on every step, not once at the end
    assert set(got[0].tolist()) == {SUM_LIMIT - 10 + 3}
    assert set(got[1].tolist()) == {-SUM_LIMIT + 1}


def test_overflow_flag_clear_for_legal_sums():
    rng = np.random.default_rng(8)
    flags = {}
    averager.accumulate(random_tones(rng, 64), 6, 0, flags)
    assert not flags.get("overflow")


def test_average_of_samples_goes_through_the_lane():
    rng = np.random.default_rng(12)
    samples = rng.integers(-3000, 3001, (6, 2048))
    got = averager.average_samples(samples, 2, settle=2)
    want = [np.zeros(TONES, dtype=np.int64), np.zeros(TONES, dtype=np.int64)]
    for row in samples[2:6]:
        re, im, _ = golden.transform(row, [0] * 2048, fft.LANE_SCALE_MASK)
        want[0] += np.array(golden.natural(re)[:TONES])
        want[1] += np.array(golden.natural(im)[:TONES])
    assert np.array_equal(got[0], want[0]) and np.array_equal(got[1], want[1])


@pytest.mark.parametrize("avg_log2", [0, 1, 7, 15, 16])
def test_normalization_shift(avg_log2):
    largest = LIMIT << avg_log2
    values = np.array([largest, -largest, -1, 1, 0, -12345], dtype=np.int64)
    shift = 16 - avg_log2
    expected = [int(v) * (1 << shift) for v in values]
    got = averager.normalize((values, -values), avg_log2)
    assert got[0].tolist() == expected
    assert got[1].tolist() == [-v for v in expected]
    assert max(abs(v) for v in expected) < 1 << 33

    normalized_i, normalized_q = calibration.normalize_sums((values, -values), avg_log2)
    assert [int(v) for v in normalized_i] == expected
    assert [int(v) for v in normalized_q] == [-v for v in expected]


def test_limits_of_settings_accepted():
    assert averager.Averager(16, settle=255).remaining == 1 << 16
    assert averager.Averager(0, settle=0).remaining == 1
