# ------------------------------------------------------------------
# length.py - loop-end choice and delay-to-length table
# ------------------------------------------------------------------
import json
import math
from pathlib import Path

import numpy as np

from . import capture, engine, events, line
from .fft import REFLECTOGRAM_SCALE_MASK
from .tables import WINDOW_RISE_TONES

ROOT = Path(__file__).resolve().parents[2]
TABLE_DIR = ROOT / "tests" / "cases"

BREAKPOINTS_MAX = 16
SLOPE_SHIFT = 16
POSITION_W = 16
LENGTH_W = 16
SLOPE_W = 18
CANDIDATE_NUMERATOR = 3
CANDIDATE_SHIFT = 2

# Event search settings the tables are derived with
SEARCH_START = 8
THRESHOLD_FRACTION = 0.25
THRESHOLD_TAIL_MARGIN = 1.5
THRESHOLD_FLOOR = 6
MERGE_DISTANCE = events.MERGE_DISTANCE

# Table derivation runs
DERIVE_LENGTHS = (30, 40, 50, 60, 75, 90, 110, 130, 160, 200, 250, 300, 370, 450, 550, 650,
                  800, 950, 1100, 1300, 1500, 1700, 1900, 2100, 2300, 2500, 2700, 2900,
                  3100, 3300, 3500)
DERIVE_LOG2 = 6
DERIVE_NOISE_LSB = 1.0
DERIVE_SEED = 7000
DERIVE_ROUND_TRIP = 137
TAIL_LENGTH = 9000.0


# ------------------------------------------------------------------
# Loop-end choice
# ------------------------------------------------------------------

def threshold_at(thresholds, position):
    """Threshold of the table entry that holds sample position // 16."""
    index = (position >> 4) >> events.THRESHOLD_SHIFT
    return int(thresholds[min(index, events.THRESHOLD_ENTRIES - 1)])


def significance_greater(first, second, thresholds):
    """|a1| / T1 > |a2| / T2, decided by cross products as the RTL does."""
    return (abs(first.amplitude) * threshold_at(thresholds, second.position)
            > abs(second.amplitude) * threshold_at(thresholds, first.position))


def choose_event(found, thresholds):
    """The loop end among the reported events, or None.

    The most significant event is the one with the largest amplitude
    relative to its threshold. Every event at least 3/4 as significant
    is a candidate, and the last candidate is the loop end.
    """
    if not found:
        return None
    strongest = found[0]
    for event in found[1:]:
        if significance_greater(event, strongest, thresholds):
            strongest = event
    strongest_threshold = threshold_at(thresholds, strongest.position)
    chosen = strongest
    for event in found:
        threshold = threshold_at(thresholds, event.position)
        candidate = ((abs(event.amplitude) * strongest_threshold) << CANDIDATE_SHIFT
                     >= CANDIDATE_NUMERATOR * abs(strongest.amplitude) * threshold)
        if candidate and event.position > chosen.position:
            chosen = event
    return chosen


# ------------------------------------------------------------------
# Delay-to-length table
# ------------------------------------------------------------------

def table_segment(table, position):
    """Index of the last breakpoint at or below position (0 below the first)."""
    segment = 0
    for index, row in enumerate(table):
        if position >= row[0]:
            segment = index
    return segment


def position_to_length(position, table):
    """Length in decimetres of a position in 1/16 sample."""
    p_i, l_i, slope_i = table[table_segment(table, position)]
    return l_i + (((position - p_i) * slope_i + (1 << (SLOPE_SHIFT - 1))) >> SLOPE_SHIFT)


def loop_length(found, count, table=None, thresholds=None):
    """Loop length in decimetres from the event list, None without a table."""
    if table is None or thresholds is None:
        return None
    event = choose_event(found, thresholds)
    if event is None:
        return None
    return position_to_length(event.position, table)


def check_table(table):
    if not 1 <= len(table) <= BREAKPOINTS_MAX:
        raise ValueError("table needs 1 to 16 breakpoints")
    for p_i, l_i, slope_i in table:
        if not 0 <= p_i < 1 << POSITION_W or not 0 <= l_i < 1 << LENGTH_W:
            raise ValueError("breakpoint out of range")
        if not 0 <= slope_i < 1 << (SLOPE_W - 1):
            raise ValueError("slope out of range")
    if any(b[0] <= a[0] for a, b in zip(table, table[1:])):
        raise ValueError("breakpoints must rise")


# ------------------------------------------------------------------
# Engine settings for loop length
# ------------------------------------------------------------------

def engine_settings(cable_table=None, mode=capture.PROTOTYPE, round_trip=DERIVE_ROUND_TRIP,
                    gamma_frac=None, thresholds=None):
    """Engine settings for loop length, with a cable's thresholds and table."""
    settings = engine.Settings(mode=mode, round_trip=round_trip, search_start=SEARCH_START)
    if gamma_frac is not None:
        settings.gamma_frac = gamma_frac
    if cable_table is not None:
        thresholds = cable_table["thresholds"]
        settings.length_settings = {"table": [tuple(row) for row in cable_table["table"]],
                                    "thresholds": list(thresholds)}
    if thresholds is not None:
        settings.thresholds = np.asarray(thresholds, dtype=np.int64)
    return settings


def measure(loop, settings, avg_log2=DERIVE_LOG2, noise_lsb=DERIVE_NOISE_LSB, seed=0,
            ppm=0.0, front_end=None, port=0):
    """O, S and L references and the loop through the integer engine."""
    config = line.EchoConfig(loop, front_end or line.FrontEnd(), ppm)
    kept = 1 << avg_log2
    streams = {}
    for index, name in enumerate(("open", "short", "load", "line")):
        load = loop if name == "line" else name
        streams[name] = line.receive_stream(config.with_load(load), kept, settings.round_trip,
                                            settings.mode, noise_lsb, seed + index)
    return engine.run_port(engine.Engine(settings), port, streams, avg_log2)


def reflectogram_length(r, cable_table):
    """Loop length in decimetres from a reflectogram with the cable's settings."""
    thresholds = cable_table["thresholds"]
    found, count = events.search(r, thresholds, SEARCH_START, events.LAST_CANDIDATE)
    return loop_length(found, count, cable_table["table"], thresholds)


# ------------------------------------------------------------------
# Table generator
# ------------------------------------------------------------------

def _straight(gauge, length, end="open"):
    return line.Loop((line.Section(gauge, float(length)),), end)


def derive_thresholds(gauge):
    """Threshold per 32-sample entry from the gauge's own open-end events.

    Each entry is a fraction of the loop-end amplitude at its last sample,
    but at least a margin above the near-end tail of an endless cable
    there and never below a fixed floor.
    """
    flat = events.thresholds_flat(1 << 17)
    settings = engine_settings(thresholds=flat)
    tail = measure(_straight(gauge, TAIL_LENGTH), settings, seed=DERIVE_SEED).r
    positions, amplitudes = [], []
    for index, length in enumerate(DERIVE_LENGTHS):
        r = measure(_straight(gauge, length), settings, seed=DERIVE_SEED + 10 * index).r
        d = r - tail
        peak = int(np.argmax(d[SEARCH_START:events.LAST_CANDIDATE])) + SEARCH_START
        positions.append(peak)
        amplitudes.append(float(r[peak]))
    thresholds = []
    span = 1 << events.THRESHOLD_SHIFT
    for entry in range(events.THRESHOLD_ENTRIES):
        end = min((entry + 1) * span, events.N_SAMPLES) - 1
        expected = float(np.interp(end, positions, amplitudes, right=amplitudes[-1]))
        expected = max(expected, 0.0)
        begin = max(entry * span, SEARCH_START)
        margin = THRESHOLD_TAIL_MARGIN * float(np.max(np.abs(tail[begin:end + 1])))
        thresholds.append(int(math.ceil(max(THRESHOLD_FRACTION * expected, margin,
                                            THRESHOLD_FLOOR))))
    return thresholds, tail


def fit_table(points):
    """Piecewise-linear fit of (position, length_dm) with at most 16 rows.

    Breakpoints are placed greedily: each segment runs as far as a line
    through its end points keeps every point within half the allowed error.
    """
    points = sorted(points)
    rows = []
    start = 0
    while start < len(points) - 1 and len(rows) < BREAKPOINTS_MAX:
        end = start + 1
        while end + 1 < len(points) and _segment_ok(points, start, end + 1):
            end += 1
        p0, l0 = points[start]
        p1, l1 = points[end]
        slope = int(round((l1 - l0) * (1 << SLOPE_SHIFT) / (p1 - p0)))
        rows.append((int(p0), int(round(l0)), slope))
        start = end
    return rows


def _segment_ok(points, start, end):
    p0, l0 = points[start]
    p1, l1 = points[end]
    for p, length in points[start + 1:end]:
        estimate = l0 + (l1 - l0) * (p - p0) / (p1 - p0)
        if abs(estimate - length) > 0.5 * max(0.02 * length, 50.0):
            return False
    return True


def derive_table(gauge):
    thresholds, _ = derive_thresholds(gauge)
    settings = engine_settings(thresholds=thresholds)
    settings.length_settings = {}
    points = []
    for index, length in enumerate(DERIVE_LENGTHS):
        result = measure(_straight(gauge, length), settings, seed=DERIVE_SEED + 10 * index + 5)
        found, _ = events.search(result.r, thresholds, SEARCH_START, settings.search_stop)
        event = choose_event(found, thresholds)
        if event is not None:
            points.append((event.position, 10.0 * length))
    table = fit_table(points)
    check_table(table)
    return {"generated_by": "model/selt/length.py", "cable": gauge,
            "window_rise_tones": WINDOW_RISE_TONES, "scale_mask": REFLECTOGRAM_SCALE_MASK,
            "search_start": SEARCH_START, "merge_distance": MERGE_DISTANCE,
            "thresholds": thresholds,
            "table": [list(row) for row in table],
            "points": [[int(p), float(length)] for p, length in points]}


def table_path(gauge):
    return TABLE_DIR / "length_table_{}mm.json".format(gauge.replace(".", "p"))


def load_table(gauge):
    with open(table_path(gauge)) as handle:
        return json.load(handle)


def write_tables():
    for gauge in sorted(line.CABLES):
        data = derive_table(gauge)
        with open(table_path(gauge), "w") as out:
            json.dump(data, out, indent=1)
            out.write("\n")
        print("{}: {} breakpoints, {} points".format(table_path(gauge).name,
                                                    len(data["table"]), len(data["points"])))


if __name__ == "__main__":
    write_tables()
