# ------------------------------------------------------------------
# quiet.py - quiet-line noise at the converter input
# ------------------------------------------------------------------
import argparse
import math
import sys
from multiprocessing import Pool

import numpy as np

from . import noise
from .fft import lane_transform
from .line import quantize
from .tables import N_FFT

LINES = ("white-q", "white-140", "white-120", "xtalk", "radio")

# converter input resolution of the added noise, as the echo FIR's shift
FINE_SHIFT = 16

# xtalk shape
XTALK_KNEE_HZ = 1e6
XTALK_KNEE_DBM = -150.0
XTALK_SLOPE = 1.5

# Coloured noise is shaped per block of this many samples. A block holds
# whole symbols, so no symbol spans two independently shaped blocks.
SHAPE_BLOCK = 32 * N_FFT

RADIO_SINES = ((1.0123e6, 40.0), (7.0417e6, 200.0))


# ------------------------------------------------------------------
# Densities
# ------------------------------------------------------------------

def variance_of_density(dbm_per_hz):
    """Per-sample variance in LSB^2 of white converter noise of this density.

    The density is line-side, so the converter sees it through G_RX.
    """
    line_side = noise.MILLIWATT * noise.R_LINE * 10.0 ** (np.asarray(dbm_per_hz) / 10.0)
    converter = line_side * noise.G_RX ** 2 / noise.V_LSB ** 2
    return converter * noise.SAMPLE_RATE / 2.0


def density_of_variance(variance):
    """Inverse of variance_of_density."""
    line_side = (2.0 * np.asarray(variance, dtype=float) / noise.SAMPLE_RATE
                 * noise.V_LSB ** 2 / noise.G_RX ** 2)
    return 10.0 * np.log10(line_side / noise.R_LINE / noise.MILLIWATT)


def _density_at(name, frequency):
    frequency = np.asarray(frequency, dtype=float)
    if name == "white-q":
        return np.full(frequency.shape, float(density_of_variance(1.0 / 12.0)))
    if name in ("white-140", "radio"):
        return np.full(frequency.shape, -140.0)
    if name == "white-120":
        return np.full(frequency.shape, -120.0)
    if name == "xtalk":
        ratio = np.maximum(frequency / XTALK_KNEE_HZ, 1.0)
        return XTALK_KNEE_DBM + 10.0 * XTALK_SLOPE * np.log10(ratio)
    raise ValueError("unknown quiet line {!r}".format(name))


def true_density(name, tones):
    """Line-side density of the added noise alone in dBm/Hz at tones k df."""
    return _density_at(name, np.asarray(tones, dtype=float) * noise.TONE_SPACING)


def interferers(name):
    """(frequency in Hz, amplitude in LSB at the converter) of each sine."""
    if name not in LINES:
        raise ValueError("unknown quiet line {!r}".format(name))
    return list(RADIO_SINES) if name == "radio" else []


def dirichlet_squared(offset):
    """|D(x)|^2 of the N-point rectangular window, N^2 at x = 0."""
    offset = np.asarray(offset, dtype=float)
    numerator = np.sin(math.pi * offset)
    denominator = np.sin(math.pi * offset / N_FFT)
    with np.errstate(divide="ignore", invalid="ignore"):
        value = (numerator / denominator) ** 2
    return np.where(np.abs(denominator) < 1e-12, float(N_FFT) ** 2, value)


def predicted_leakage(name, tones, shift):
    """Mean lane-output power per tone of the line's sines, in LSB^2.

    A^2 / 4 |D(k - f0 / df)|^2 for the sine and the same for its image at
    -f0, through the lane's power gain and the input shift.
    """
    tones = np.asarray(tones, dtype=float)
    total = np.zeros(tones.shape)
    for frequency, amplitude in interferers(name):
        bin_position = frequency / noise.TONE_SPACING
        total += amplitude ** 2 / 4.0 * (dirichlet_squared(tones - bin_position)
                                         + dirichlet_squared(tones + bin_position))
    return total * noise.LANE_POWER_GAIN * 4 ** shift


# ------------------------------------------------------------------
# Converter samples
# ------------------------------------------------------------------

class QuietLine:
    """Seeded converter samples of one quiet line, continued call by call."""

    def __init__(self, name, seed, ppm=0.0):
        if name not in LINES:
            raise ValueError("unknown quiet line {!r}".format(name))
        self.name = name
        self.generator = np.random.default_rng(seed)
        self.clock = noise.SAMPLE_RATE * (1.0 + ppm * 1e-6)
        self.position = 0
        self.pending = np.zeros(0)
        self.sines = [(frequency / self.clock, amplitude, self.generator.uniform(0, 2 * math.pi))
                      for frequency, amplitude in interferers(name)]
        if name == "xtalk":
            frequency = np.fft.rfftfreq(SHAPE_BLOCK, 1.0 / self.clock)
            variance = variance_of_density(_density_at(name, frequency))
            self.shape = np.sqrt(variance)
            self.shape[0] = 0.0
            self.sigma = None
        else:
            self.sigma = math.sqrt(float(variance_of_density(_density_at(name, 0.0))))

    def _noise(self, count):
        if self.sigma is not None:
            return self.generator.normal(0.0, self.sigma, count)
        while self.pending.size < count:
            spectrum = np.fft.rfft(self.generator.normal(0.0, 1.0, SHAPE_BLOCK))
            block = np.fft.irfft(spectrum * self.shape, SHAPE_BLOCK)
            self.pending = np.concatenate([self.pending, block])
        values, self.pending = self.pending[:count], self.pending[count:]
        return values

    def samples(self, symbols):
        """The next `symbols` symbols of converter output, (symbols, 2048)."""
        count = symbols * N_FFT
        analog = self._noise(count)
        index = self.position + np.arange(count, dtype=float)
        for cycles, amplitude, phase in self.sines:
            analog = analog + amplitude * np.cos(2.0 * math.pi * cycles * index + phase)
        self.position += count
        fine = np.rint(analog * (1 << FINE_SHIFT)).astype(np.int64)
        return quantize(fine, FINE_SHIFT).reshape(symbols, N_FFT)


def quiet_samples(name, symbols, seed, ppm=0.0):
    """`symbols` kept windows of converter output, (symbols, 2048) int64.

    The noise is added at the converter input before its rounding and
    14-bit saturation.
    """
    return QuietLine(name, seed, ppm).samples(symbols)


# ------------------------------------------------------------------
# Engine floor table
# ------------------------------------------------------------------

# White noise of 1 LSB rms at the converter input keeps every stage of the
# lane busy, so its rounding error is that of the lines the floor matters for.
FLOOR_SEED = 52017
FLOOR_SYMBOLS = 4096
FLOOR_SIGMA = 1.0
FLOOR_BLOCK = 256


def floor_of_shift(shift, seed=FLOOR_SEED, symbols=FLOOR_SYMBOLS):
    """Expected lane-output power per tone of the engine's floor at one shift, LSB^2.

    The lane's error against 2^s times an exact transform of the converter
    samples, averaged over the symbols, plus the converter's 1/12 LSB^2
    through the lane. Every shift sees the same samples.
    """
    generator = np.random.default_rng(seed)
    error = np.zeros(N_FFT // 2)
    for _ in range(0, symbols, FLOOR_BLOCK):
        analog = generator.normal(0.0, FLOOR_SIGMA, (FLOOR_BLOCK, N_FFT))
        samples = quantize(np.rint(analog * (1 << FINE_SHIFT)).astype(np.int64), FINE_SHIFT)
        shifted, _ = noise.shift_input(samples, shift)
        tones_i, tones_q = lane_transform(shifted)
        exact = np.fft.fft(samples.astype(float), axis=1)[:, :N_FFT // 2]
        exact *= math.sqrt(noise.LANE_POWER_GAIN) * (1 << shift)
        error += np.sum(np.abs(tones_i + 1j * tones_q - exact) ** 2, axis=0)
    quantization = 4 ** shift * N_FFT * noise.LANE_POWER_GAIN / 12.0
    return error / symbols + quantization


def floor_table_text(jobs=4):
    with Pool(min(jobs, noise.SHIFT_MAX + 1)) as pool:
        floors = pool.map(floor_of_shift, range(noise.SHIFT_MAX + 1))
    lines = ["# Generated by python3 -m model.selt.quiet --floor (seed {}, {} symbols of {} LSB "
             "rms); do not edit.".format(FLOOR_SEED, FLOOR_SYMBOLS, FLOOR_SIGMA)]
    lines += ["{:4d} {}".format(tone, " ".join("{:10.3f}".format(floor[tone]) for floor in floors))
              for tone in range(N_FFT // 2)]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.selt.quiet")
    parser.add_argument("--floor", action="store_true", help="write the engine floor table")
    parser.add_argument("--check", action="store_true",
                        help="fail when the committed floor table differs from its generator")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args(argv)
    if not args.floor and not args.check:
        parser.error("give --floor or --check")
    text = floor_table_text(args.jobs)
    if args.floor:
        noise.FLOOR_FILE.write_text(text)
        print("wrote " + str(noise.FLOOR_FILE))
        return 0
    if not noise.FLOOR_FILE.exists():
        print("missing floor table: " + str(noise.FLOOR_FILE))
        return 1
    committed = noise.FLOOR_FILE.read_text().splitlines()
    fresh = text.splitlines()

    # A value may differ in its last printed digit when another numpy build
    # rounds the transform differently, so values are compared to 0.002 LSB^2.
    def same(old, new):
        if old.startswith("#") or new.startswith("#"):
            return old == new
        try:
            old_values = [float(field) for field in old.split()]
            new_values = [float(field) for field in new.split()]
        except ValueError:
            return False
        return len(old_values) == len(new_values) and all(
            abs(a - b) <= 0.002 for a, b in zip(old_values, new_values))

    differ = [index for index, (old, new) in enumerate(zip(committed, fresh))
              if not same(old, new)]
    if len(committed) != len(fresh) or differ:
        print("stale floor table: {} ({} lines, {} differ{})".format(
            noise.FLOOR_FILE, len(committed), len(differ),
            ", first at line {}".format(differ[0] + 1) if differ else ""))
        return 1
    print("floor table {} matches its generator".format(noise.FLOOR_FILE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
