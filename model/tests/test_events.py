# ------------------------------------------------------------------
# test_events.py - reflectogram event search rules
# ------------------------------------------------------------------
import itertools

import numpy as np
import pytest

import golden
from model.selt import events

N = 2048


def flat(level=0):
    return [level] * 64


def search(r, thresholds=None, start=1, stop=2046, merge=0):
    found, count = events.search(np.asarray(r, dtype=np.int64),
                                 np.asarray(thresholds or flat(), dtype=np.int64), start, stop,
                                 merge_distance=merge)
    return [(e.position, e.amplitude, e.polarity) for e in found], count


def peaks(values):
    """A reflectogram of zeros with the given {sample: value}."""
    r = [0] * N
    for n, value in values.items():
        r[n] = value
    return r


# ------------------------------------------------------------------
# Extremum rules
# ------------------------------------------------------------------

def test_strict_maximum_and_minimum():
    r = peaks({100: 500, 200: -700})
    assert search(r) == ([(1600, 500, 0), (3200, -700, 1)], 2)


def test_flat_top_gives_one_event_at_first_sample():
    r = peaks({100: 500, 101: 500, 102: 500, 300: -40, 301: -40})
    found, count = search(r)
    assert count == 2
    assert found[0] == (16 * 100 + 8, 500, 0)
    assert found[1] == (16 * 300 + 8, -40, 1)


@pytest.mark.parametrize("triple, polarity", [
    ((30, 10, 30), None), ((-30, -10, -30), None), ((10, 30, 10), 0), ((-10, -30, -10), 1),
    ((10, 10, 10), None), ((-5, -5, -9), None), ((5, 5, 1), None), ((0, 0, 0), None),
])
def test_sign_and_direction_of_extremum(triple, polarity):
    r = peaks({499: triple[0], 500: triple[1], 501: triple[2]})
    found, count = search(r, start=500, stop=500)
    if polarity is None:
        assert (found, count) == ([], 0)
    else:
        assert count == 1 and found[0][2] == polarity


def test_threshold_table_per_32_samples():
    thresholds = flat(100)
    thresholds[31 >> 5] = 600
    thresholds[64 >> 5] = 600
    r = peaks({31: 599, 34: -599, 64: 600, 97: 100, 130: 99})
    found, count = search(r, thresholds)
    assert [event[0] // 16 for event in found] == [34, 64, 97]
    assert count == 3


def test_search_range():
    # samples 0 and 2047 are never candidates
    r = peaks({0: 5000, 1: -100, 2046: 100, 2047: -5000})
    found, count = search(r, start=0, stop=2047)
    assert [event[1] for event in found] == [-100, 100] and count == 2
    assert search(r, start=2, stop=2045) == ([], 0)

    # start and stop are inclusive
    r = peaks({10: 300, 20: -300})
    assert [e[0] for e in search(r, start=10, stop=20)[0]] == [160, 320]
    assert [e[0] for e in search(r, start=11, stop=20)[0]] == [320]
    assert [e[0] for e in search(r, start=10, stop=19)[0]] == [160]


def test_first_eight_reported_and_count_saturates():
    r = [(-1) ** n * (1000 + n) for n in range(N)]
    found, count = search(r, start=0, stop=2047)
    assert count == 255
    assert [event[0] for event in found] == [16 * n for n in range(1, 9)]

    limited, count = search(r, start=1, stop=100)
    assert count == 100 and len(limited) == 8


# ------------------------------------------------------------------
# Interpolation
# ------------------------------------------------------------------

@pytest.mark.parametrize("a, b, c, delta", [
    (10, 20, 15, 2), (15, 20, 10, -2), (10, 20, 10, 0), (0, 20, 20, 8), (19, 20, 0, -7),
    (-10, -20, -15, 2), (-15, -20, -10, -2), (-19, -20, 0, -7),
])
def test_interpolation_truncates_toward_zero(a, b, c, delta):
    assert golden.interpolate(a, b, c) == delta
    found, _ = search(peaks({999: a, 1000: b, 1001: c}))
    assert found[0][0] == 16 * 1000 + delta


def test_delta_always_within_eight():
    values = range(-12, 13)
    for a, b, c in itertools.product(values, values, values):
        is_max = b > 0 and b > a and b >= c
        is_min = b < 0 and b < a and b <= c
        if not (is_max or is_min):
            continue
        delta = golden.interpolate(a, b, c)
        assert -8 <= delta <= 8
        assert events.interpolate(a, b, c) == delta


def test_position_field_fits_16_bits():
    r = peaks({2045: 10, 2046: 20, 2047: 20})
    found, _ = search(r)
    assert found == [(16 * 2046 + 8, 20, 0)]
    assert found[0][0] < 1 << 16


# ------------------------------------------------------------------
# Against the reference search
# ------------------------------------------------------------------

@pytest.mark.parametrize("seed", range(6))
def test_random_reflectograms(seed):
    rng = np.random.default_rng(seed)
    r = rng.integers(-(1 << 17) + 1, 1 << 17, N)
    r = np.repeat(r[::4], 4) if seed % 2 else r
    thresholds = rng.integers(0, 1 << 17, 64)
    start, stop = sorted(rng.integers(0, N, 2))
    for merge in (0, 48):
        found, count = search(r, list(thresholds), int(start), int(stop), merge)
        assert (found, count) == golden.search(list(r), list(thresholds), int(start), int(stop),
                                               merge)


# ------------------------------------------------------------------
# Merging of nearby extrema
# ------------------------------------------------------------------

def test_larger_extremum_of_same_polarity_replaces_last_event():
    r = peaks({100: 300, 130: 500, 200: 400})
    assert search(r, merge=48) == ([(16 * 130, 500, 0), (16 * 200, 400, 0)], 2)


def test_smaller_extremum_of_same_polarity_is_dropped():
    r = peaks({100: 500, 148: 300, 149: 0, 160: -200})
    assert search(r, merge=48) == ([(16 * 100, 500, 0), (16 * 160, -200, 1)], 2)


def test_merge_distance_is_inclusive_and_follows_the_replacement():
    r = peaks({100: 300, 148: 301, 196: 302, 245: 100})
    assert search(r, merge=48) == ([(16 * 196, 302, 0), (16 * 245, 100, 0)], 2)


def test_opposite_polarity_never_merges():
    r = peaks({100: 300, 110: -300, 120: 300})
    assert search(r, merge=48)[1] == 3


def test_ninth_event_ends_merging_into_the_eighth():
    values = {100 * (i + 1): 300 for i in range(9)}
    values[920] = 900
    found, count = search(peaks(values), merge=48)
    assert count == 9
    assert found[7] == (16 * 800, 300, 0)
