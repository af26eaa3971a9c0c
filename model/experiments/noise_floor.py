# ------------------------------------------------------------------
# noise_floor.py - averaged noise floor against symbol count
# ------------------------------------------------------------------
import argparse
import math
import sys
import time
from pathlib import Path

import numpy as np

from model.selt import averager, calibration, capture, engine, fft, line, refstore
from model.selt.tables import N_FFT, load_symbol

OUT_DIR = Path(__file__).resolve().parents[2] / "build" / "model-line"
LOG2_MAX = 16
CHUNK = 256
NOISE_LSB = 2.0
SEED = 31000
WIDTHS = (30, 31, 32, 33, 34, 35, 36)
USED = np.arange(2, 1023)
CHECK_LOG2 = 8
STOP_MARGIN_DB = 1.0
LOOP = line.Loop((line.Section("0.4", 1000.0),), "open")


def reference_tones(converter):
    """Float transform of the converter's noise-free analog echo, lane scaled."""
    analog = converter.accumulator / float(1 << converter.shift)
    spectrum = np.fft.fft(analog) / 8.0
    return spectrum[:N_FFT // 2]


class Sweep:
    """Saturating sums of one width, as the averager forms them."""

    def __init__(self, width):
        self.width = width
        self.limit = (1 << (width - 1)) - 1
        self.sum_i = None
        self.sum_q = None
        self.saturated_at = None

    def push(self, tones_i, tones_q, first_index, wanted):
        """Adds a chunk and returns {count: (sum_i, sum_q)} for counts inside it."""
        found = {}
        for row in range(tones_i.shape[0]):
            count = first_index + row + 1
            if self.sum_i is None:
                self.sum_i, self.sum_q = tones_i[row].copy(), tones_q[row].copy()
            else:
                self.sum_i = self.sum_i + tones_i[row]
                self.sum_q = self.sum_q + tones_q[row]
                if (np.abs(self.sum_i).max() > self.limit
                        or np.abs(self.sum_q).max() > self.limit):
                    self.sum_i = np.clip(self.sum_i, -self.limit, self.limit)
                    self.sum_q = np.clip(self.sum_q, -self.limit, self.limit)
                    if self.saturated_at is None:
                        self.saturated_at = count
            if count in wanted:
                found[count] = (self.sum_i.copy(), self.sum_q.copy())
        return found


def floor_db(sums, count, reference):
    mean = (sums[0][USED] + 1j * sums[1][USED]) / count
    error = mean - reference[USED]
    return 10.0 * math.log10(np.mean(np.abs(error) ** 2) / np.mean(np.abs(reference[USED]) ** 2))


def independent_mean(config, seed):
    """Mean tones of 2^16 symbols of a second, independent noise stream.

    The lane rounds half up, which leaves a small bias on every tone that
    averaging keeps. Measuring the floor against this mean instead of the
    float transform removes that bias, which is the same in every sum and
    cancels in the differences that calibration forms.
    """
    converter = line.Converter(config, NOISE_LSB, seed)
    total_i = np.zeros(N_FFT // 2, dtype=np.int64)
    total_q = np.zeros(N_FFT // 2, dtype=np.int64)
    for _ in range(0, 1 << LOG2_MAX, CHUNK):
        symbols = converter.samples(CHUNK * N_FFT).reshape(CHUNK, N_FFT)
        tones_i, tones_q = fft.lane_transform(symbols)
        total_i += tones_i.sum(axis=0)
        total_q += tones_q.sum(axis=0)
    return (total_i + 1j * total_q) / float(1 << LOG2_MAX)


def exact_sums(config, avg_log2):
    """Sums of 2^n identical noise-free symbols, formed as 2^n times one symbol.

    This equals the averager's running sum exactly because every symbol
    transforms to the same tones and no partial sum reaches 36 bits.
    """
    symbol = line.echo_samples(config)
    tones_i, tones_q = fft.lane_transform(symbol[None, :])
    return tones_i[0] << avg_log2, tones_q[0] << avg_log2


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(OUT_DIR))
    out_dir = Path(parser.parse_args(argv).out)
    out_dir.mkdir(parents=True, exist_ok=True)
    lines = []

    def emit(text=""):
        print(text)
        lines.append(text)

    start = time.time()
    config = line.EchoConfig("open")
    converter = line.Converter(config, NOISE_LSB, SEED)
    float_tones = reference_tones(converter)
    reference = independent_mean(config, SEED + 1)
    bias = reference[USED] - float_tones[USED]
    wanted = {1 << n for n in range(LOG2_MAX + 1)}
    sweeps = {width: Sweep(width) for width in WIDTHS}
    results = {width: {} for width in WIDTHS}
    check_symbols = []
    total = 1 << LOG2_MAX
    for first in range(0, total, CHUNK):
        symbols = converter.samples(CHUNK * N_FFT).reshape(CHUNK, N_FFT)
        if first < 1 << CHECK_LOG2:
            check_symbols.append(symbols)
        tones_i, tones_q = fft.lane_transform(symbols)
        for width, sweep in sweeps.items():
            results[width].update(sweep.push(tones_i, tones_q, first, wanted))

    # cross-check against the averager
    symbols = np.concatenate(check_symbols)[:1 << CHECK_LOG2]
    check = averager.average_samples(symbols, CHECK_LOG2)
    same = all(np.array_equal(a, b) for a, b in zip(check, results[36][1 << CHECK_LOG2]))

    # per-tone noise of one symbol
    tone_sigma = math.sqrt(NOISE_LSB ** 2 + 1.0 / 12.0) * math.sqrt(N_FFT) / 8.0
    signal_power = np.mean(np.abs(float_tones[USED]) ** 2)

    emit("noise floor of averaged tones, open standard echo, noise {} LSB rms".format(NOISE_LSB))
    emit("floor = mean |sum / 2^n - m|^2 over tones 2..1022, relative to mean tone power,")
    emit("m = mean of an independent stream of 2^16 symbols (36-bit sums)")
    emit("expected = noise and ADC step, {:.2f} LSB rms per tone and symbol,".format(tone_sigma))
    emit("over 2^n, plus the variance of m")
    emit("lane rounding bias (m against the float transform): rms {:.2f} LSB, "
         "largest {:.1f} LSB at tone {}, {:.1f} dB".format(
             float(np.sqrt(np.mean(np.abs(bias) ** 2))), float(np.abs(bias).max()),
             int(USED[np.argmax(np.abs(bias))]),
             10.0 * math.log10(np.mean(np.abs(bias) ** 2) / signal_power)))
    emit("")
    header = "{:>3} {:>9}".format("n", "expected")
    for width in WIDTHS:
        header += " {:>8}".format("W={}".format(width))
    emit(header)
    stops = {}
    for n in range(LOG2_MAX + 1):
        count = 1 << n
        expected = 10.0 * math.log10(tone_sigma ** 2 * (1.0 / count + 1.0 / total) / signal_power)
        row = "{:>3} {:>9.1f}".format(n, expected)
        for width in WIDTHS:
            value = floor_db(results[width][count], count, reference)
            mark = "*" if sweeps[width].saturated_at is not None and sweeps[width].saturated_at <= count else " "
            row += " {:>7.1f}{}".format(value, mark)
            if width not in stops and value > expected + STOP_MARGIN_DB:
                stops[width] = n
        emit(row)
    emit("* a sum of this width saturated at or before this count")
    emit("")
    emit("first n whose floor is more than {:.0f} dB above the noise-only line:".format(STOP_MARGIN_DB))
    for width in WIDTHS:
        saturated = sweeps[width].saturated_at
        emit("  W = {}: {}   first saturation after {} symbols".format(
            width, stops.get(width, "none up to 16"), saturated if saturated else "none"))
    emit("36-bit sums equal the averager's at n = {}: {}".format(CHECK_LOG2, same))

    # n = 16 reference through the store and calibration
    emit("")
    emit("n = 16 references stored, read back and calibrated")
    sums_open = results[36][total]
    peak = max(int(np.abs(sums_open[0]).max()), int(np.abs(sums_open[1]).max()))
    words = refstore.pack_sums(sums_open[0], sums_open[1], LOG2_MAX)
    back = refstore.unpack_sums(words, check=True)
    round_trip = np.array_equal(back[0], sums_open[0]) and np.array_equal(back[1], sums_open[1])
    emit("  open sums: largest magnitude {} ({} bits), record round trip exact: {}".format(
        peak, peak.bit_length() + 1, round_trip))

    settings = engine.Settings(mode=capture.SILICON)
    unit = engine.Engine(settings)
    unit.sums[0] = (sums_open, LOG2_MAX, False)
    unit.store_ref(0, refstore.OPEN)
    for standard, name in ((refstore.SHORT, "short"), (refstore.LOAD, "load")):
        unit.sums[0] = (exact_sums(config.with_load(name), LOG2_MAX), LOG2_MAX, False)
        unit.store_ref(0, standard)
    measured = exact_sums(config.with_load(LOOP), LOG2_MAX)
    unit.sums[0] = (measured, LOG2_MAX, False)
    stored = unit.calibrate(0)
    direct = calibration.calibrate(sums_open, exact_sums(config.with_load("short"), LOG2_MAX),
                                   exact_sums(config.with_load("load"), LOG2_MAX), measured,
                                   LOG2_MAX, LOG2_MAX, LOG2_MAX, LOG2_MAX)
    identical = (np.array_equal(stored.calibration.gamma_re, direct.gamma_re)
                 and np.array_equal(stored.calibration.gamma_im, direct.gamma_im))
    truth = line.reflection(config.with_load(LOOP))[:N_FFT // 2]
    gamma = (stored.calibration.gamma_re + 1j * stored.calibration.gamma_im) / float(
        1 << calibration.GAMMA_FRAC)
    error = gamma[USED] - truth[USED]
    emit("  Gamma through the stored records equals Gamma from the sums: {}".format(identical))
    emit("  {} against the float model: rms error {:.2e}, largest {:.2e}, masked tones {}".format(
        LOOP.describe(), float(np.sqrt(np.mean(np.abs(error) ** 2))),
        float(np.abs(error).max()), stored.calibration.mask_count))
    emit("run time {:.0f} s".format(time.time() - start))
    (out_dir / "noise_floor.txt").write_text("\n".join(lines) + "\n")
    return 0 if same and round_trip and identical else 1


if __name__ == "__main__":
    sys.exit(main())
