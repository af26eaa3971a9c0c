# ------------------------------------------------------------------
# loop_length.py - loop length on synthetic loops
# ------------------------------------------------------------------
import sys
import time
from pathlib import Path

from model.selt import length, line
from model.selt.line import Loop, Section, Tap

OUT_DIR = Path(__file__).resolve().parents[2] / "build" / "model-line"
AVG_LOG2 = 6
NOISE_LSB = 1.0
SEED = 20000


def straight(gauge, metres, end="open"):
    return Loop((Section(gauge, metres),), end)


def two_gauges(first, first_metres, second, second_metres, end="open"):
    return Loop((Section(first, first_metres), Section(second, second_metres)), end)


def tapped(gauge, at, tap_metres, rest, end="open", tap_gauge=None):
    return Loop((Section(gauge, at), Tap(tap_gauge or gauge, tap_metres),
                 Section(gauge, rest)), end)


# (loop, converter clock offset in ppm)
LOOPS = [
    (straight("0.4", 50), 0), (straight("0.4", 150), 0), (straight("0.4", 400), 50),
    (straight("0.4", 900), 0), (straight("0.4", 1600), -50), (straight("0.4", 2400), 0),
    (straight("0.4", 3000), 0),
    (straight("0.5", 80, "short"), 0), (straight("0.5", 250, "short"), 0),
    (straight("0.5", 700, "short"), -50), (straight("0.5", 1300, "short"), 0),
    (straight("0.5", 2000, "short"), 50), (straight("0.5", 2800, "short"), 0),
    (straight("0.4", 120, "short"), 0), (straight("0.4", 1100, "short"), 0),
    (straight("0.4", 2600, "short"), 0),
    (straight("0.5", 60), 0), (straight("0.5", 500), 0), (straight("0.5", 1800), 0),
    (straight("0.5", 3000), -50),
    (two_gauges("0.5", 300, "0.4", 300), 0), (two_gauges("0.5", 800, "0.4", 700), 0),
    (two_gauges("0.5", 1200, "0.4", 1000, "short"), 0),
    (two_gauges("0.5", 400, "0.4", 1800), 50),
    (two_gauges("0.4", 200, "0.5", 250, "short"), 0),
    (two_gauges("0.4", 1000, "0.5", 1000), 0), (two_gauges("0.4", 150, "0.5", 2300), 0),
    (tapped("0.4", 300, 50, 300), 0), (tapped("0.4", 700, 100, 500), 0),
    (tapped("0.5", 500, 60, 400, "short"), 0), (tapped("0.5", 1000, 150, 1000), 0),
    (tapped("0.4", 100, 30, 300), 0), (tapped("0.5", 1400, 200, 100), 0),
    (straight("0.4", 1000, 600.0), 0), (straight("0.5", 350, 47.0), 0),
]


def cable_type(loop):
    """Gauge of the larger part of the loop, as a plant record would give."""
    totals = {}
    for element in loop.elements:
        if isinstance(element, Section):
            totals[element.gauge] = totals.get(element.gauge, 0.0) + element.length
    return max(sorted(totals), key=lambda gauge: totals[gauge])


def allowed_error(truth_m):
    return max(0.02 * truth_m, 5.0)


def verdict(length_dm, truth_m):
    if length_dm is None:
        return None, "miss"
    error = length_dm / 10.0 - truth_m
    return error, "ok" if abs(error) <= allowed_error(truth_m) else "miss"


def main():
    OUT_DIR.mkdir(parents=True, exist_ok=True)
    tables = {gauge: length.load_table(gauge) for gauge in line.CABLES}
    lines = []

    def emit(text):
        print(text)
        lines.append(text)

    emit("loop length, n = {}, noise {} LSB rms, limit 2% or 5 m".format(AVG_LOG2, NOISE_LSB))
    emit("{:>2} {:<38} {:>5} {:>4} {:>7} {:>9} {:>8} {:>4}".format(
        "#", "loop", "table", "ppm", "truth", "engine", "error", ""))
    met = 0
    misses = []
    start = time.time()
    for number, (loop, ppm) in enumerate(LOOPS):
        gauge = cable_type(loop)
        settings = length.engine_settings(tables[gauge])
        result = length.measure(loop, settings, AVG_LOG2, NOISE_LSB, SEED + 10 * number, ppm)
        truth = loop.length
        value = result.length_dm
        error, state = verdict(value, truth)
        if state == "ok":
            met += 1
        else:
            misses.append((number, loop.describe(), value, truth))
        emit("{:>2} {:<38} {:>5} {:>4} {:>7.1f} {:>9} {:>8} {:>4}".format(
            number, loop.describe()[:38], gauge, ppm, truth,
            "-" if value is None else "{:.1f}".format(value / 10.0),
            "-" if error is None else "{:+.1f}".format(error), state))
        if result.reflectogram_overflow or result.calibration.overflow:
            emit("   overflow: reflectogram {} calibration {}".format(
                result.reflectogram_overflow, result.calibration.overflow))
    emit("")
    emit("{} of {} loops within the limit".format(met, len(LOOPS)))
    for number, text, value, truth in misses:
        got = "no length" if value is None else "{:.1f} m".format(value / 10.0)
        emit("  miss #{} {}: {} for {:.1f} m".format(number, text, got, truth))
    emit("run time {:.0f} s".format(time.time() - start))
    (OUT_DIR / "loop_length.txt").write_text("\n".join(lines) + "\n")
    return 0 if met == len(LOOPS) else 1


if __name__ == "__main__":
    sys.exit(main())
