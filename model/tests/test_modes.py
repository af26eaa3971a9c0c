# ------------------------------------------------------------------
# test_modes.py - prototype and silicon modes over kept symbols
# ------------------------------------------------------------------
import numpy as np
import pytest

import golden
from model.selt import engine, events

N = 2048
ROUND_TRIP = 37
PORT = 5
SETTLE = 1
LOGS = {"open": 2, "short": 1, "load": 2, "line": 1}
STANDARDS = ("open", "short", "load")
FIRS = {
    "load": {6: 3000, 7: -1500, 8: 600},
    "open": {6: 3000, 7: -1500, 8: 600, 9: 9000, 10: 3000, 11: -1200},
    "short": {6: 3000, 7: -1500, 8: 600, 9: -9000, 10: -3000, 11: 1200},
    "line": {6: 3000, 7: -1500, 8: 600, 9: 1800, 140: -2500, 141: -1300, 400: 3000, 401: 2600},
}


def echo(taps):
    symbol = golden.symbol()
    values = []
    for i in range(N):
        total = sum(tap * symbol[(i - delay) % N] for delay, tap in taps.items())
        values.append(golden.saturate(golden.round_shift(total, 14), 14)[0])
    return np.array(values, dtype=np.int64)


@pytest.fixture(scope="module")
def streams():
    """Noisy receive streams from counter 0, so every window differs."""
    rng = np.random.default_rng(17)
    count = ROUND_TRIP + 4096 * (SETTLE + 4) + 100
    result = {}
    for name, taps in FIRS.items():
        period = echo(taps)
        counters = np.arange(count)
        noise = rng.integers(-24, 25, count)
        result[name] = np.clip(period[(counters - ROUND_TRIP) % N] + noise, -8191, 8191)
    return result


def kept_windows(stream):
    """Prototype kept windows: start counter 37 with bit 11 zero, every 4096 samples."""
    starts = range(ROUND_TRIP, len(stream) - N + 1, 4096)
    return [stream[start:start + N] for start in starts]


def run(mode, streams):
    settings = engine.Settings(mode=mode, round_trip=ROUND_TRIP,
                               thresholds=events.thresholds_flat(400), search_start=2,
                               search_stop=2040)
    model = engine.Engine(settings)
    for standard, name in enumerate(STANDARDS):
        model.average_stream(PORT, streams[name], LOGS[name], SETTLE)
        model.store_ref(PORT, standard)
    model.average_stream(PORT, streams["line"], LOGS["line"], SETTLE)
    return model.calibrate(PORT)


def outcome(result):
    found = [(e.position, e.amplitude, e.polarity) for e in result.events]
    return (result.calibration.gamma_re.tolist(), result.calibration.gamma_im.tolist(),
            result.calibration.mask.tolist(), result.calibration.mask_count,
            result.calibration.overflow, result.r.tolist(), result.reflectogram_overflow,
            found, result.event_count)


@pytest.fixture(scope="module")
def prototype(streams):
    return run("prototype", streams)


def test_same_kept_symbols_give_identical_reflectograms(streams, prototype):
    silicon_streams = {}
    for name, stream in streams.items():
        windows = kept_windows(stream)
        silicon_streams[name] = np.concatenate([np.zeros(ROUND_TRIP, dtype=np.int64)] + windows)
    silicon = run("silicon", silicon_streams)
    assert outcome(silicon) == outcome(prototype)
    assert prototype.event_count > 0


def test_silicon_mode_on_every_window_differs(streams, prototype):
    # silicon mode on the full stream uses the dropped windows as well
    silicon = run("silicon", streams)
    assert outcome(silicon)[5] != outcome(prototype)[5]


def test_prototype_run_against_reference_pipeline(streams, prototype):
    sums = {}
    for name, stream in streams.items():
        windows = kept_windows(stream)[SETTLE:SETTLE + (1 << LOGS[name])]
        total_re, total_im = np.zeros(1024, dtype=np.int64), np.zeros(1024, dtype=np.int64)
        for window in windows:
            re, im, _ = golden.transform(window, [0] * N, (1 << 3) | (1 << 5) | (1 << 7))
            total_re += golden.natural(re)[:1024]
            total_im += golden.natural(im)[:1024]
        sums[name] = (total_re, total_im)
    expected = golden.calibrate(sums["open"], sums["short"], sums["load"], sums["line"],
                                (LOGS["open"], LOGS["short"], LOGS["load"], LOGS["line"]))
    assert prototype.calibration.gamma_re.tolist() == expected["gamma_re"]
    assert prototype.calibration.gamma_im.tolist() == expected["gamma_im"]
    assert prototype.calibration.mask_count == expected["mask_count"]

    r, overflow = golden.reflectogram(expected["gamma_re"], expected["gamma_im"])
    assert prototype.r.tolist() == r
    assert prototype.reflectogram_overflow == overflow
    found, count = golden.search(r, [400] * 64, 2, 2040)
    assert outcome(prototype)[7:] == (found, count)
