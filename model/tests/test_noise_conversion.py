# ------------------------------------------------------------------
# test_noise_conversion.py - power sums to line noise in dBm/Hz
# ------------------------------------------------------------------
import math

import numpy as np
import pytest

from model.selt import noise

# Front-end and converter figures, typed in rather than imported, so that
# a wrong constant in the engine's conversion cannot hide in both sides.
R_LINE = 100.0
V_LSB = 1.0 / 8192
G_RX = 1.5
SAMPLE_RATE = 35.328e6
N = 2048
TONE_SPACING = SAMPLE_RATE / N
VDSL2_SPACING = 4.3125e3
LANE_GAIN = 1.0 / 64
TONES = 1024

DENSITY = -110.0
TOLERANCE_DB = 0.1


def sigma_of_density(dbm_per_hz):
    """Converter rms in LSB of white line noise of a one-sided density."""
    line_density = 1e-3 * R_LINE * 10.0 ** (dbm_per_hz / 10.0)
    variance = G_RX ** 2 * line_density * SAMPLE_RATE / 2.0
    return math.sqrt(variance) / V_LSB


def reading(pn, shift, spacing=TONE_SPACING):
    """Tone power sums at n = 16 back to line density, dBm/Hz."""
    mean_power = np.asarray(pn, dtype=float) / 2.0 ** 16
    transform_power = mean_power / (LANE_GAIN * 4.0 ** shift)
    volts = 2.0 * transform_power * (V_LSB / G_RX) ** 2 / (N ** 2 * spacing)
    return 10.0 * np.log10(volts / R_LINE / 1e-3)


def white_pn(sigma, shift):
    """Expected PN of white converter noise of sigma LSB, tones 0 to 1023."""
    return np.full(TONES, 2.0 ** 16 * N * sigma ** 2 * LANE_GAIN * 4.0 ** shift)


# ------------------------------------------------------------------
# Formula
# ------------------------------------------------------------------

def test_own_constants_agree_with_the_datasheet_figures():
    assert TONE_SPACING == 17.25e3
    assert abs(V_LSB - 122.07e-6) < 0.01e-6
    assert abs(sigma_of_density(-144.3) - 1.0) < 0.01


@pytest.mark.parametrize("shift", [0, 1, 2, 3])
def test_one_lsb_rms_reads_minus_144_3(shift):
    got = np.asarray(noise.to_dbm_per_hz(white_pn(1.0, shift), shift))
    assert got.shape == (TONES,)
    assert math.isnan(got[0])
    assert np.all(np.abs(got[1:] + 144.26) < 0.01)


@pytest.mark.parametrize("shift", [0, 1, 2, 3])
def test_conversion_of_every_tone(shift):
    rng = np.random.default_rng(70 + shift)
    pn = rng.integers(1, 1 << 50, TONES, dtype=np.uint64)
    got = np.asarray(noise.to_dbm_per_hz(pn, shift))
    assert np.max(np.abs(got[1:] - reading(pn, shift)[1:])) < 1e-9
    assert math.isnan(got[0])


def test_shift_steps_are_6_02_db():
    pn = white_pn(3.0, 0)
    readings = [np.asarray(noise.to_dbm_per_hz(pn, shift))[1:] for shift in range(4)]
    for lower, higher in zip(readings, readings[1:]):
        assert np.all(np.abs(lower - higher - 10.0 * math.log10(4.0)) < 1e-9)


# ------------------------------------------------------------------
# White noise of known density through the engine path
# ------------------------------------------------------------------

def white_symbols(density, symbols, seed):
    """Line noise at the converter input, rounded and saturated to 14 bits."""
    rng = np.random.default_rng(seed)
    sigma = sigma_of_density(density)
    samples = np.empty((symbols, N), dtype=np.int16)
    for begin in range(0, symbols, 4096):
        block = rng.normal(0.0, sigma, (min(4096, symbols - begin), N))
        samples[begin:begin + len(block)] = np.clip(np.rint(block), -8191, 8191)
    return samples


@pytest.fixture(scope="module")
def white_run():
    samples = white_symbols(DENSITY, 1 << 16, seed=2048)
    sums, overflow, lane_overflow = noise.noise_samples_to_sums(samples, noise.DEFAULT_SHIFT, 16)
    return samples, np.asarray(noise.normalize_power(sums, 16)), overflow, lane_overflow


def test_white_noise_reads_its_density_on_every_tone(white_run):
    _, pn, overflow, lane_overflow = white_run
    assert not overflow and not lane_overflow
    got = np.asarray(noise.to_dbm_per_hz(pn, 2))
    error = got[1:] - DENSITY
    misses = [(tone, round(float(value), 3)) for tone, value in enumerate(error, 1)
              if not abs(value) <= TOLERANCE_DB]
    assert not misses, "tones off by more than 0.1 dB: {}".format(misses[:20])


def test_own_reading_matches_and_a_wrong_spacing_is_caught(white_run):
    _, pn, _, _ = white_run
    right = reading(pn, 2)[1:]
    assert np.all(np.abs(right - DENSITY) <= TOLERANCE_DB)

    # bins of an 8192-point symbol would read every tone 6.02 dB high
    wrong = reading(pn, 2, VDSL2_SPACING)[1:]
    assert np.all(np.abs(wrong - right - 10.0 * math.log10(4.0)) < 1e-9)
    assert not np.any(np.abs(wrong - DENSITY) <= TOLERANCE_DB)


def test_shift_is_taken_back_out(white_run):
    # The same 256 symbols at every shift. The lane's rounding stays 23 dB
    # below this noise on every tone at s = 0, so the readings agree closely.
    samples = white_run[0][:256]
    readings = []
    for shift in range(4):
        sums, overflow, lane_overflow = noise.noise_samples_to_sums(samples, shift, 8)
        assert not overflow and not lane_overflow
        readings.append(np.asarray(noise.to_dbm_per_hz(noise.normalize_power(sums, 8), shift))[1:])
    for other in readings[:2] + readings[3:]:
        assert np.max(np.abs(other - readings[2])) <= TOLERANCE_DB
        assert abs(np.mean(other - readings[2])) < 0.01
