# ------------------------------------------------------------------
# quotient_width.py - calibration quotient width against accuracy
# ------------------------------------------------------------------
import argparse
import math
import sys
import time
from pathlib import Path

import numpy as np

from model.selt import calibration, engine, fft, length, line, refstore
from model.selt.fixed import round_shift
from model.selt.reflectogram import reflectogram, window_table
from model.experiments.loop_length import LOOPS, allowed_error, cable_type

OUT_DIR = Path(__file__).resolve().parents[2] / "build" / "model-line"
FRACTIONS = tuple(range(8, 21))
AVG_LOG2 = 6
NOISE_LSB = 1.0
SEED = 20000
USED = np.arange(2, 1023)
REFLECTOGRAM_FRAC = 16


def collect_sums(loop, settings, ppm, seed):
    """Averaged O, S, L and line sums of one loop, as the engine stores them."""
    config = line.EchoConfig(loop, line.FrontEnd(), ppm)
    unit = engine.Engine(settings)
    kept = 1 << AVG_LOG2
    sums = {}
    for index, name in enumerate(("open", "short", "load", "line")):
        load = loop if name == "line" else name
        stream = line.receive_stream(config.with_load(load), kept, settings.round_trip,
                                     settings.mode, NOISE_LSB, seed + index)
        sums[name] = unit.average_stream(0, stream, AVG_LOG2)
    return sums


def float_gamma(sums):
    """Quotient of the same integer sums in double precision."""
    values = {name: (np.asarray(part[0], float) + 1j * np.asarray(part[1], float))
              for name, part in sums.items()}
    d = values["line"] - values["load"]
    a = values["open"] - values["load"]
    b = values["short"] - values["load"]
    den = (a + b) * d - 2.0 * a * b
    gamma = np.zeros_like(d)
    nonzero = np.abs(den) > 0
    gamma[nonzero] = d[nonzero] * (a - b)[nonzero] / den[nonzero]
    return gamma


def to_reflectogram_scale(values, fraction):
    values = np.asarray(values, dtype=np.int64)
    if fraction >= REFLECTOGRAM_FRAC:
        return round_shift(values, fraction - REFLECTOGRAM_FRAC)
    return values << (REFLECTOGRAM_FRAC - fraction)


def float_reflectogram(gamma, settings):
    """Same window and transform scaling in double precision."""
    window = np.asarray(window_table(), float) / 65536.0
    spectrum = np.zeros(1025, dtype=complex)
    spectrum[:1024] = gamma * window * (1 << REFLECTOGRAM_FRAC)
    scale_count = bin(fft.REFLECTOGRAM_SCALE_MASK).count("1")
    return np.fft.irfft(spectrum, 2048) * 2048.0 / (1 << scale_count)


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
    tables = {gauge: length.load_table(gauge) for gauge in line.CABLES}
    stats = {fraction: {"gamma": [], "r": [], "met": 0, "saturated": 0, "misses": []}
             for fraction in FRACTIONS}
    for number, (loop, ppm) in enumerate(LOOPS):
        gauge = cable_type(loop)
        settings = length.engine_settings(tables[gauge])
        sums = collect_sums(loop, settings, ppm, SEED + 10 * number)
        exact = float_gamma(sums)
        mask = calibration.calibrate(sums["open"], sums["short"], sums["load"], sums["line"],
                                     AVG_LOG2, AVG_LOG2, AVG_LOG2, AVG_LOG2).mask
        exact[mask] = 0.0
        r_float = float_reflectogram(exact, settings)
        for fraction in FRACTIONS:
            result = calibration.calibrate(sums["open"], sums["short"], sums["load"],
                                           sums["line"], AVG_LOG2, AVG_LOG2, AVG_LOG2,
                                           AVG_LOG2, settings.den_floor, fraction)
            gamma = (result.gamma_re + 1j * result.gamma_im) / float(1 << fraction)
            keep = USED[~result.mask[USED]]
            stats[fraction]["gamma"].append(np.mean(np.abs(gamma[keep] - exact[keep]) ** 2))
            stats[fraction]["saturated"] += result.gamma_saturated
            gamma_re = to_reflectogram_scale(result.gamma_re, fraction)
            gamma_im = to_reflectogram_scale(result.gamma_im, fraction)
            gamma_re = np.clip(gamma_re, -(1 << 17) + 1, (1 << 17) - 1)
            gamma_im = np.clip(gamma_im, -(1 << 17) + 1, (1 << 17) - 1)
            r, _, _ = reflectogram(gamma_re, gamma_im, settings.window, settings.scale_mask)
            stats[fraction]["r"].append(np.mean((r - r_float) ** 2))
            length_dm = length.reflectogram_length(r, tables[gauge])
            truth = loop.length
            if length_dm is not None and abs(length_dm / 10.0 - truth) <= allowed_error(truth):
                stats[fraction]["met"] += 1
            else:
                stats[fraction]["misses"].append(number)

    emit("calibration quotient fraction bits against the double-precision quotient")
    emit("{} loops, n = {}, noise {} LSB rms; Gamma kept in {} bits".format(
        len(LOOPS), AVG_LOG2, NOISE_LSB, refstore.GAMMA_W))
    emit("")
    emit("{:>8} {:>14} {:>15} {:>11} {:>10}  {}".format(
        "frac", "Gamma rms err", "reflect. rms", "saturated", "length ok", "misses"))
    for fraction in FRACTIONS:
        entry = stats[fraction]
        gamma_db = 10.0 * math.log10(np.mean(entry["gamma"]))
        r_rms = math.sqrt(np.mean(entry["r"]))
        emit("{:>8} {:>11.1f} dB {:>11.2f} LSB {:>11} {:>7}/{}  {}".format(
            fraction, gamma_db, r_rms, entry["saturated"], entry["met"], len(LOOPS),
            " ".join("#{}".format(n) for n in entry["misses"])))
    emit("")
    emit("Gamma error is relative to |Gamma| = 1; the reflectogram error is in output LSB")
    emit("after scaling Gamma to {} fraction bits for the reflectogram.".format(REFLECTOGRAM_FRAC))
    emit("run time {:.0f} s".format(time.time() - start))
    (out_dir / "quotient_width.txt").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
