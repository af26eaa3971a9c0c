# ------------------------------------------------------------------
# test_reflectogram.py - window, Hermitian extension and inverse transform
# ------------------------------------------------------------------
import numpy as np
import pytest

import golden
from model.selt import events, fft, reflectogram

TONES = 1024
N = 2048
LIMIT = (1 << 17) - 1


def reflection(rho, delay):
    """Gamma of one flat reflection rho at a round-trip delay in samples."""
    k = np.arange(TONES)
    gamma = rho * 65536 * np.exp(-2j * np.pi * k * delay / N)
    gamma[0] = 0
    return np.round(gamma.real).astype(np.int64), np.round(gamma.imag).astype(np.int64)


def random_gamma(seed, spread=LIMIT):
    rng = np.random.default_rng(seed)
    return rng.integers(-spread, spread + 1, TONES), rng.integers(-spread, spread + 1, TONES)


# ------------------------------------------------------------------
# Window and extension
# ------------------------------------------------------------------

def test_window_rule():
    gamma_re, gamma_im = random_gamma(1)
    gamma_re[:4] = [LIMIT, -LIMIT, 65536, -65536]
    flags = {}
    got_re, got_im = reflectogram.apply_window(gamma_re, gamma_im, flags=flags)
    want_re, want_im, overflow = golden.windowed(gamma_re, gamma_im)
    assert got_re.tolist() == want_re and got_im.tolist() == want_im
    assert not overflow and not flags.get("overflow")


def test_window_product_saturation_sets_flag():
    gamma_re = np.full(TONES, LIMIT)
    gamma_im = np.full(TONES, -LIMIT)
    table = [2 * 65536] * TONES
    flags = {}
    r, got_re, got_im = reflectogram.reflectogram(gamma_re, gamma_im, window=table, flags=flags)
    want_re, want_im, overflow = golden.windowed(gamma_re, gamma_im, table)
    assert got_re.tolist() == want_re and got_im.tolist() == want_im
    assert overflow and flags["overflow"]
    assert got_re.max() == LIMIT and got_im.min() == -LIMIT


def test_hermitian_extension():
    window_re, window_im = random_gamma(2)
    x_re, x_im = reflectogram.transform_input(window_re, window_im)
    want_re, want_im = golden.hermitian(list(window_re), list(window_im))
    assert x_re.tolist() == want_re and x_im.tolist() == want_im
    assert x_re[1024] == 0 and x_im[1024] == 0
    assert (x_re[2047], x_im[2047]) == (window_re[1], window_im[1])
    assert (x_re[1], x_im[1]) == (window_re[1], -window_im[1])


def test_imaginary_part_is_rounding_only():
    gamma_re, gamma_im = reflection(0.7, 412.4)
    window_re, window_im = reflectogram.apply_window(gamma_re, gamma_im)
    x_re, x_im = reflectogram.transform_input(window_re, window_im)
    _, y_im = fft.fft_bitreversed(x_re, x_im, 0x1FF)
    _, peak_bound = golden.error_bounds(x_re, x_im, 0x1FF)
    assert np.abs(y_im).max() <= peak_bound


# ------------------------------------------------------------------
# Bit for bit against the element-by-element reference
# ------------------------------------------------------------------

CASES = {
    "random": random_gamma(3, 20000),
    "reflection": reflection(-0.6, 733.3),
    "full scale": (np.full(TONES, LIMIT), np.where(np.arange(TONES) % 2 == 0, LIMIT, -LIMIT)),
}


@pytest.mark.parametrize("name", list(CASES))
def test_bit_exact_against_reference(name):
    gamma_re, gamma_im = CASES[name]
    flags = {}
    r, _, _ = reflectogram.reflectogram(gamma_re, gamma_im, flags=flags)
    want, overflow = golden.reflectogram(list(gamma_re), list(gamma_im))
    assert r.tolist() == want
    assert bool(flags.get("overflow")) == overflow
    if name == "full scale":
        assert overflow


def test_natural_order():
    gamma_re, gamma_im = reflection(0.5, 300)
    r, _, _ = reflectogram.reflectogram(gamma_re, gamma_im)
    assert int(np.argmax(r)) == 300
    assert r[299] == r[301]

    # Hann main lobe of plus or minus two samples
    assert abs(r[298]) < 0.02 * r[300] and abs(r[302]) < 0.02 * r[300]
    assert r[299] > 0.4 * r[300]


def test_flat_reflection_peak():
    # a flat +1 at zero distance gives (w[0] + 2 sum w[1..1023]) / 2^9
    window = golden.window()
    expected = (window[0] + 2 * sum(window[1:])) / 512
    assert abs(expected - 129540) < 10
    gamma_re = np.full(TONES, 65536)
    gamma_im = np.zeros(TONES, dtype=np.int64)
    r, _, _ = reflectogram.reflectogram(gamma_re, gamma_im)
    assert abs(int(r[0]) - expected) <= 0.01 * expected, int(r[0])


# ------------------------------------------------------------------
# One reflection, one event
# ------------------------------------------------------------------

# Parabolic interpolation on the Hann pulse is off by at most 0.053 sample
# in floating point, and truncation toward zero adds less than 1/16 sample,
# so the position lies within 2/16 sample of the delay.
POSITION_TOLERANCE = 2


@pytest.mark.parametrize("rho, delay", [(0.5, 300.3), (0.5, 812.77), (-0.4, 40.2),
                                        (0.8, 1500.5), (-0.25, 1999.9)])
def test_single_reflection_gives_one_event(rho, delay):
    gamma_re, gamma_im = reflection(rho, delay)
    flags = {}
    r, _, _ = reflectogram.reflectogram(gamma_re, gamma_im, flags=flags)
    assert not flags.get("overflow")
    level = int(0.1 * abs(rho) * 129536)
    found, count = events.search(r, events.thresholds_flat(level), 1, 2046)
    assert count == 1 and len(found) == 1
    event = found[0]
    assert abs(event.position - 16 * delay) <= POSITION_TOLERANCE
    assert event.polarity == (0 if rho > 0 else 1)
    extremum = int(np.argmax(np.abs(r)))
    assert event.amplitude == r[extremum]
    assert abs(event.position - 16 * extremum) <= 8
