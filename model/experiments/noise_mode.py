# ------------------------------------------------------------------
# noise_mode.py - quiet-line noise mode judged on the model
# ------------------------------------------------------------------
import argparse
import math
import sys
import time
from multiprocessing import Pool
from pathlib import Path

import numpy as np

from model.selt import fft, noise, quiet
from model.selt.averager import CHUNK

OUT_DIR = Path(__file__).resolve().parents[2] / "build" / "model-line"
LOG2_MAX = 16
SHORT_LOG2 = 8
SEED = 52000
SHIFT = noise.DEFAULT_SHIFT
NARROW_W = 30
BAND = 32
BANDS = 1024 // BAND
TONES = np.arange(1024)

# limits of the runs
CONVERSION_DB = 0.1
BAND_DB = 0.3
JUDGE_ABOVE_FLOOR_DB = 6.0
NEAR_FLOOR_DB = 12.0
SKIRT_BELOW_TRUTH_DB = 6.0
SPREAD_TOLERANCE = 0.10
FLOOR_DB = 1.0
FLOOR_SYMBOLS = 256
LEAKAGE_PHASES = 16
LEAKAGE_TOLERANCE = 1e-6


# ------------------------------------------------------------------
# Streams through the lane
# ------------------------------------------------------------------

def lane_powers(source, shift, log2_max, limits):
    """Running power sums of 2^log2_max symbols from source(count).

    Returns the unsaturated sums at every power of two, the first count at
    which a sum passed each limit and the lane's overflow.
    """
    total = np.zeros(1024, dtype=np.int64)
    snapshots = {}
    first_saturation = {limit: None for limit in limits}
    lane_overflow = False
    for first in range(0, 1 << log2_max, CHUNK):
        count = min(CHUNK, (1 << log2_max) - first)
        shifted, saturated = noise.shift_input(source(count), shift)
        flags = {}
        tones_i, tones_q = fft.lane_transform(shifted, flags)
        lane_overflow |= saturated or bool(flags.get("overflow"))
        partial = total + np.cumsum(noise.tone_power(tones_i, tones_q), axis=0)
        for limit in limits:
            above = np.flatnonzero(np.any(partial > limit, axis=1))
            if first_saturation[limit] is None and above.size:
                first_saturation[limit] = first + int(above[0]) + 1
        for n in range(log2_max + 1):
            if first < 1 << n <= first + count:
                snapshots[n] = partial[(1 << n) - first - 1].copy()
        total = partial[-1]
    return snapshots, first_saturation, lane_overflow


def line_task(arguments):
    name, seed, log2_max = arguments
    limits = ((1 << noise.POWER_W) - 1, (1 << NARROW_W) - 1)
    stream = quiet.QuietLine(name, seed)
    snapshots, first_saturation, lane_overflow = lane_powers(stream.samples, SHIFT, log2_max,
                                                             limits)

    # the same symbols through the model's own path at n = 8
    again = quiet.quiet_samples(name, 1 << SHORT_LOG2, seed)
    sums, _, _ = noise.noise_samples_to_sums(again, SHIFT, SHORT_LOG2)
    same = np.array_equal(sums.astype(np.int64), snapshots[SHORT_LOG2])

    # an independent stream for the n = 8 figures
    short = quiet.quiet_samples(name, 1 << SHORT_LOG2, seed + 1)
    short_sums, short_overflow, short_lane = noise.noise_samples_to_sums(short, SHIFT,
                                                                         SHORT_LOG2)
    return {"name": name, "snapshots": snapshots, "first_saturation": first_saturation,
            "lane_overflow": lane_overflow or short_lane, "same": same,
            "short_sums": short_sums, "short_overflow": short_overflow}


def conversion_task(arguments):
    """White noise of known density with its own constants, read through the engine."""
    seed, log2_max = arguments
    sample_rate = 35.328e6
    volts_per_lsb = 1.0 / 8192
    receive_gain = 1.5
    ohms = 100.0
    density = -120.0
    variance = (1e-3 * ohms * 10.0 ** (density / 10.0) * receive_gain ** 2
                / volts_per_lsb ** 2 * sample_rate / 2.0)
    generator = np.random.default_rng(seed)

    def source(count):
        values = np.rint(generator.normal(0.0, math.sqrt(variance), (count, 2048)))
        return np.clip(values, -8191, 8191).astype(np.int64)

    limit = (1 << noise.POWER_W) - 1
    snapshots, first_saturation, lane_overflow = lane_powers(source, SHIFT, log2_max, (limit,))
    return {"known": density, "sigma": math.sqrt(variance), "sums": snapshots[log2_max],
            "overflow": first_saturation[limit] is not None, "lane_overflow": lane_overflow}


def floor_task(arguments):
    """Power of the engine's transform error per tone, referred to the converter input."""
    name, seed = arguments
    samples = quiet.quiet_samples(name, FLOOR_SYMBOLS, seed)
    floors = {}
    rounding = {}
    spectrum = np.fft.fft(samples.astype(float), axis=1)[:, :1024] / 8.0
    for shift in range(noise.SHIFT_MAX + 1):
        shifted, _ = noise.shift_input(samples, shift)
        tones_i, tones_q = fft.lane_transform(shifted)
        difference = tones_i + 1j * tones_q - spectrum * (1 << shift)
        error = np.mean(np.abs(difference) ** 2, axis=0)
        floors[shift] = error / (noise.LANE_POWER_GAIN * 2048 * 4 ** shift) + 1.0 / 12.0
        rounding[shift] = (error, np.abs(np.mean(difference, axis=0)) ** 2)
    return {"name": name, "floors": floors, "rounding": rounding}


def radio_task(arguments):
    """Lane saturation of the radio line at each shift, over a few symbols."""
    seed, = arguments
    samples = quiet.quiet_samples("radio", 16, seed)
    result = {}
    for shift in range(noise.SHIFT_MAX + 1):
        shifted, saturated = noise.shift_input(samples, shift)
        flags = {}
        fft.lane_transform(shifted, flags)
        result[shift] = (saturated, bool(flags.get("overflow")))
    return result


def run_task(task):
    kind, arguments = task
    return kind, {"line": line_task, "conversion": conversion_task, "floor": floor_task,
                  "radio": radio_task, "leakage": leakage_task}[kind](arguments)


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

def to_db(power):
    return 10.0 * np.log10(power)


def band_mean(values, band):
    tones = slice(max(1, band * BAND), (band + 1) * BAND)
    return float(np.mean(values[tones]))


def density_linear(dbm):
    return 10.0 ** (np.asarray(dbm) / 10.0)


def reading_of_sums(sums, avg_log2):
    """Line densities with the floor removed, the tones below the floor, and the
    reading before the removal, all linear in mW/Hz."""
    pn = np.asarray(noise.normalize_power(np.minimum(sums, (1 << noise.POWER_W) - 1), avg_log2),
                    dtype=float)
    line, below = noise.line_noise_dbm(pn, SHIFT)
    return density_linear(line), below, density_linear(noise.to_dbm_per_hz(pn, SHIFT))


def leakage_task(arguments):
    """Mean transform power of each radio sine over evenly spread phases.

    Unscaled float transform, so the check of quiet.predicted_leakage
    shares nothing with the engine but the sine table.
    """
    phases, = arguments
    index = np.arange(2048)
    total = np.zeros(1024)
    for frequency, amplitude in quiet.interferers("radio"):
        for step in range(phases):
            phase = 2.0 * math.pi * step / phases
            wave = amplitude * np.cos(2.0 * math.pi * frequency / 35.328e6 * index + phase)
            total += np.abs(np.fft.fft(wave)[:1024]) ** 2 / phases
    return total


def main(argv=None):
    parser = argparse.ArgumentParser(description="quiet-line noise mode runs")
    parser.add_argument("--out", default=str(OUT_DIR))
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--log2-max", type=int, default=LOG2_MAX,
                        help="longest average (16 for the judged run)")
    args = parser.parse_args(argv)
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    if not SHORT_LOG2 <= args.log2_max <= LOG2_MAX:
        parser.error("--log2-max must be {}..{}".format(SHORT_LOG2, LOG2_MAX))
    log2_max = args.log2_max
    lines = []
    misses = []

    def emit(text=""):
        print(text)
        lines.append(text)

    start = time.time()
    tasks = [("conversion", (SEED, log2_max))]
    tasks += [("line", (name, SEED + 100 * (index + 1), log2_max))
              for index, name in enumerate(quiet.LINES)]
    tasks += [("floor", (name, SEED + 900 + index))
              for index, name in enumerate(("white-q", "white-140"))]
    tasks += [("radio", (SEED + 990,)), ("leakage", (LEAKAGE_PHASES,))]
    with Pool(min(args.jobs, len(tasks))) as pool:
        results = pool.map(run_task, tasks, chunksize=1)
    conversion = [value for kind, value in results if kind == "conversion"][0]
    line_results = {value["name"]: value for kind, value in results if kind == "line"}
    floor_results = {value["name"]: value["floors"] for kind, value in results if kind == "floor"}
    rounding_results = {value["name"]: value["rounding"] for kind, value in results
                        if kind == "floor"}
    radio = [value for kind, value in results if kind == "radio"][0]
    direct_leakage = [value for kind, value in results if kind == "leakage"][0]

    emit("quiet-line noise mode, shift {} unless stated, n up to {}".format(SHIFT, log2_max))
    emit("")

    # conversion
    line, below, raw = reading_of_sums(conversion["sums"], log2_max)
    reading = to_db(line)
    error = reading[1:] - conversion["known"]
    worst = int(np.argmax(np.abs(error))) + 1
    emit("1 conversion: white noise of sigma {:.3f} LSB, known density {:.3f} dBm/Hz, "
         "n = {}".format(conversion["sigma"], conversion["known"], log2_max))
    emit("  tones 1..1023: mean error {:+.3f} dB, largest {:+.3f} dB at tone {}, "
         "limit {} dB".format(float(np.mean(error)), float(error[worst - 1]), worst,
                              CONVERSION_DB))
    emit("  before the floor is removed: mean error {:+.3f} dB; tones below the floor: "
         "{}".format(float(np.mean(to_db(raw[1:]) - conversion["known"])), int(below[1:].sum())))
    if np.abs(error).max() > CONVERSION_DB or log2_max < LOG2_MAX or below[1:].any():
        misses.append("conversion")
    if conversion["overflow"] or conversion["lane_overflow"]:
        misses.append("conversion saturated")
        emit("  MISS: the conversion run saturated")
    emit("")

    # engine floor
    emit("2 engine floor, transform error power + 1/12 LSB^2 referred to the converter input")
    emit("  {:>5} {:>16} {:>16} {:>22} {:>16}".format(
        "shift", "white-q samples", "white-140", "worst band (white-q)", "floor table"))
    floor_default = None
    table = noise.load_floor()
    for shift in range(noise.SHIFT_MAX + 1):
        values = [to_db(float(np.mean(floor_results[name][shift][1:])) * 12.0)
                  for name in ("white-q", "white-140")]
        band_values = [to_db(band_mean(floor_results["white-q"][shift], band) * 12.0)
                       for band in range(BANDS)]
        worst_band = int(np.argmax(band_values))
        table_db = to_db(float(np.mean(table[shift][1:]))
                         / (noise.LANE_POWER_GAIN * 2048 * 4 ** shift) * 12.0)
        emit("  {:>5} {:>13.2f} dB {:>13.2f} dB {:>13.2f} dB, band {:>2} {:>13.2f} dB".format(
            shift, values[0], values[1], band_values[worst_band], worst_band, table_db))
        if shift == SHIFT:
            floor_default = values[0]
    emit("  dB against 1/12 LSB^2 ({:.2f} dBm/Hz), limit {} dB at shift {} on the white-q "
         "samples".format(float(quiet.density_of_variance(1.0 / 12.0)), FLOOR_DB, SHIFT))
    if floor_default > FLOOR_DB:
        misses.append("floor")
        emit("  MISS: the floor at shift {} is {:.2f} dB above 1/12 LSB^2".format(SHIFT,
                                                                            floor_default))
    floor_density = quiet.density_of_variance(floor_results["white-q"][SHIFT])
    emit("  lane rounding error at the lane output in LSB^2 per tone, mean over tones 1..1023,")
    emit("  and its fixed part (squared mean over the symbols), also on tones 1..3")
    emit("  {:>5} {:>9} {:>7} {:>9} {:>7} {:>12}".format("shift", "samples", "total", "fixed",
                                                        "share", "fixed 1..3"))
    for shift in range(noise.SHIFT_MAX + 1):
        for name in ("white-q", "white-140"):
            total, fixed = rounding_results[name][shift]
            emit("  {:>5} {:>9} {:>7.2f} {:>9.2f} {:>6.0f}% {:>12.1f}".format(
                shift, name, float(np.mean(total[1:])), float(np.mean(fixed[1:])),
                100.0 * float(np.mean(fixed[1:]) / np.mean(total[1:])),
                float(np.mean(fixed[1:4]))))
    emit("")

    # radio line saturation
    emit("3 radio line through the lane: (input shift saturated, transform saturated)")
    emit("  " + ", ".join("s = {}: {}".format(shift, radio[shift]) for shift in sorted(radio)))
    if radio[2][1] or not radio[3][1]:
        misses.append("radio saturation")
        emit("  MISS: the 200 LSB sine must saturate the transform at s = 3 and not at s = 2")

    # predicted leakage against a direct transform of the sines
    predicted = quiet.predicted_leakage("radio", TONES, 0) / noise.LANE_POWER_GAIN
    leakage_error = np.abs(predicted - direct_leakage) / direct_leakage
    emit("  predicted leakage against the mean of {} phases of an unscaled transform: largest "
         "relative error {:.1e} at tone {}, limit {:.0e}".format(
             LEAKAGE_PHASES, float(leakage_error.max()), int(np.argmax(leakage_error)),
             LEAKAGE_TOLERANCE))
    if not leakage_error.max() <= LEAKAGE_TOLERANCE:
        misses.append("leakage prediction")
        emit("  MISS: the predicted leakage differs from the transform of the sines")
    emit("")

    # band accuracy
    emit("4 band accuracy, mean power of 32 tones against the true density, floor removed")
    emit("  judged where truth >= floor + {:.0f} dB; skirt bands, where the predicted "
         "leakage".format(JUDGE_ABOVE_FLOOR_DB))
    emit("  exceeds truth - {:.0f} dB, against truth + leakage; "
         "limit {} dB".format(SKIRT_BELOW_TRUTH_DB, BAND_DB))
    band_counts = {}
    skirt_counts = {}
    raw_counts = {}
    below_counts = {}
    band_rows = []
    for name in quiet.LINES:
        result = line_results[name]
        truth = density_linear(quiet.true_density(name, TONES))
        leakage_pn = quiet.predicted_leakage(name, TONES, SHIFT) * (1 << 16)
        with np.errstate(divide="ignore"):
            leakage = density_linear(noise.to_dbm_per_hz(leakage_pn, SHIFT))
        leakage[0] = 0.0
        floor = density_linear(floor_density)
        if result["lane_overflow"]:
            misses.append(name + " lane overflow")
            emit("  MISS: {} saturated the lane".format(name))
        for n, sums in ((SHORT_LOG2, result["short_sums"]), (log2_max, result["snapshots"][log2_max])):
            measured, below, raw = reading_of_sums(sums, n)
            below_counts[(name, n)] = int(below[1:].sum())
            for band in range(BANDS):
                band_truth = band_mean(truth, band)
                band_leak = band_mean(leakage, band)
                band_floor = band_mean(floor, band)
                band_read = band_mean(measured, band)
                above = to_db(band_truth / band_floor)
                skirt = band_leak > band_truth * 10.0 ** (-SKIRT_BELOW_TRUTH_DB / 10.0)
                target = band_truth + (band_leak if skirt else 0.0)
                error_db = to_db(band_read / target)
                raw_db = to_db(band_mean(raw, band) / target)
                judged = above >= JUDGE_ABOVE_FLOOR_DB
                band_rows.append((name, n, band, to_db(band_truth), above, skirt, judged,
                                  to_db(band_read), error_db, raw_db))
                if not judged:
                    continue
                counts = skirt_counts if skirt else band_counts
                passed, total = counts.get((name, n), (0, 0))
                ok = abs(error_db) <= BAND_DB
                counts[(name, n)] = (passed + ok, total + 1)
                raw_counts[(name, n)] = raw_counts.get((name, n), 0) + (abs(raw_db) <= BAND_DB)
                if not ok:
                    label = "skirt " if skirt else ""
                    misses.append("{} n={} {}band {}".format(name, n, label, band))
    emit("  {:>9} {:>3} {:>16} {:>16} {:>18} {:>12}".format(
        "line", "n", "bands within", "skirt bands", "floor not removed", "tones below"))
    for name in quiet.LINES:
        for n in (SHORT_LOG2, log2_max):
            passed, total = band_counts.get((name, n), (0, 0))
            skirt_passed, skirt_total = skirt_counts.get((name, n), (0, 0))
            emit("  {:>9} {:>3} {:>10} of {:>2} {:>10} of {:>2} {:>12} of {:>2} {:>12}".format(
                name, n, passed, total, skirt_passed, skirt_total, raw_counts.get((name, n), 0),
                total + skirt_total, below_counts[(name, n)]))
    emit("  judged bands within {} dB, with the floor removed and not removed: {} and {} of "
         "{}".format(BAND_DB, sum(c[0] for c in band_counts.values())
                     + sum(c[0] for c in skirt_counts.values()), sum(raw_counts.values()),
                     sum(c[1] for c in band_counts.values())
                     + sum(c[1] for c in skirt_counts.values())))
    emit("  every miss (truth dBm/Hz, truth above floor dB, reading dBm/Hz, error dB, "
         "error with the floor not removed dB):")
    for name, n, band, truth_db, above, skirt, judged, read_db, error_db, raw_db in band_rows:
        if judged and abs(error_db) > BAND_DB:
            emit("    MISS {:>9} n={:>2} band {:>2}{} truth {:8.2f} above {:5.2f} read {:8.2f} "
                 "error {:+.2f} not removed {:+.2f}".format(
                     name, n, band, " skirt" if skirt else "", truth_db, above, read_db,
                     error_db, raw_db))
    emit("  judged bands less than {:.0f} dB above the floor:".format(NEAR_FLOOR_DB))
    for name, n, band, truth_db, above, skirt, judged, read_db, error_db, raw_db in band_rows:
        if judged and above < NEAR_FLOOR_DB:
            emit("    {:>9} n={:>2} band {:>2} above {:5.2f} error {:+.2f} not removed "
                 "{:+.2f}".format(name, n, band, above, error_db, raw_db))
    worst = max((row for row in band_rows if row[6]), key=lambda row: abs(row[8]))
    emit("  largest judged error {:+.2f} dB ({} n={} band {}, {:.2f} dB above the floor)".format(
        worst[8], worst[0], worst[1], worst[2], worst[4]))
    emit("  bands not judged (truth within 6 dB of the floor): " + ", ".join(
        "{} {}".format(name, sum(1 for row in band_rows if row[0] == name and row[1] == log2_max
                                 and not row[6]))
        for name in quiet.LINES))
    emit("")

    # spread on white-120
    emit("5 spread of PN over tones 1..1023 on white-120, relative to its mean, "
         "against 1/sqrt(2^n)")
    white = line_results["white-120"]
    emit("  {:>3} {:>9} {:>10} {:>7} {:>10} {:>7}".format(
        "n", "expected", "W=51", "ratio", "W={}".format(NARROW_W), "ratio"))
    stops = {}
    for n in range(log2_max + 1):
        expected = 1.0 / math.sqrt(1 << n)
        row = "  {:>3} {:>9.5f}".format(n, expected)
        for width in (noise.POWER_W, NARROW_W):
            limit = (1 << width) - 1
            sums = np.minimum(white["snapshots"][n], limit)[1:].astype(float)
            spread = float(np.std(sums) / np.mean(sums))
            ratio = spread / expected
            saturated = white["first_saturation"][limit]
            mark = "*" if saturated is not None and saturated <= 1 << n else " "
            row += " {:>9.5f}{} {:>7.3f}".format(spread, mark, ratio)
            if width not in stops and abs(ratio - 1.0) > SPREAD_TOLERANCE:
                stops[width] = n
        emit(row)
    emit("  * a sum of this width saturated at or before 2^n symbols")
    for width in (noise.POWER_W, NARROW_W):
        saturated = white["first_saturation"][(1 << width) - 1]
        emit("  W = {}: first n outside {:.0f}%: {}, first saturation after {} symbols".format(
            width, SPREAD_TOLERANCE * 100, stops.get(width, "none"),
            saturated if saturated else "none"))
        if width in stops and (saturated is None or stops[width] < math.log2(saturated)):
            misses.append("spread W={} n={}".format(width, stops[width]))
            emit("  MISS: W = {} leaves the line before its sum saturates".format(width))
    emit("")

    same = all(result["same"] for result in line_results.values())
    emit("streamed sums equal noise_samples_to_sums at n = {} on every line: {}".format(
        SHORT_LOG2, same))
    if not same:
        misses.append("streamed sums")
    if log2_max < LOG2_MAX:
        misses.append("shortened run")
        emit("MISS: run shortened to n = {}, figures at n = 16 not made".format(log2_max))
    emit("misses: {}".format(len(misses)))
    for miss in misses:
        emit("  " + miss)
    emit("run time {:.0f} s".format(time.time() - start))
    (out_dir / "noise_mode.txt").write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
