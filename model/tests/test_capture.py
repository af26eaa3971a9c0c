# ------------------------------------------------------------------
# test_capture.py - capture windows and kept-symbol rule
# ------------------------------------------------------------------
import numpy as np
import pytest

import golden
from model.selt import capture, tables

N = 2048


def expected_windows(count, round_trip, mode, first_counter):
    """Kept windows as (offset in the stream, 12-bit start counter)."""
    kept = []
    for offset in range(count - N + 1):
        counter = (first_counter + offset) % 4096
        if counter % N != round_trip:
            continue
        if mode == "silicon" or counter >> 11 & 1 == 0:
            kept.append((offset, counter))
    return kept


@pytest.mark.parametrize("mode", ["prototype", "silicon"])
@pytest.mark.parametrize("round_trip, first_counter", [
    (0, 0), (37, 0), (2047, 0), (1, 5), (100, 2100), (2047, 4095), (0, 4095), (1500, 3000),
])
def test_window_start_and_kept_rule(mode, round_trip, first_counter):
    count = 6 * N + 333
    stream = np.arange(count, dtype=np.int64) + 10 ** 6
    symbols, counters = capture.capture(stream, round_trip, mode, first_counter)
    expected = expected_windows(count, round_trip, mode, first_counter)
    assert [int(c) for c in counters] == [counter for _, counter in expected]
    assert len(symbols) == len(expected)
    for symbol, (offset, _) in zip(symbols, expected):
        assert symbol.tolist() == stream[offset:offset + N].tolist()


def test_prototype_keeps_every_second_window():
    stream = np.arange(10 * N, dtype=np.int64)
    prototype, prototype_counters = capture.capture(stream, 37, "prototype")
    silicon, silicon_counters = capture.capture(stream, 37, "silicon")
    assert len(silicon) == 9 and len(prototype) == 5
    assert [int(c) for c in silicon_counters] == [37, 2085] * 4 + [37]
    assert all(int(c) == 37 for c in prototype_counters)
    assert np.array_equal(prototype, silicon[0::2])


@pytest.mark.parametrize("counter, kept", [(0, True), (2047, True), (2048, False),
                                           (4095, False), (37, True), (2085, False)])
def test_kept_rule_on_counter_bit_11(counter, kept):
    assert capture.window_kept(counter, "prototype") is kept
    assert capture.window_kept(counter, "silicon") is True


@pytest.mark.parametrize("mode", ["prototype", "silicon"])
@pytest.mark.parametrize("round_trip", [0, 37, 2047])
def test_periodic_echo_gives_the_echo_in_every_window(mode, round_trip):
    rng = np.random.default_rng(round_trip)
    echo = rng.integers(-8191, 8192, N)
    stream = capture.receive_stream(echo, round_trip, 7 * N + 50, first_counter=0)
    symbols, _ = capture.capture(stream, round_trip, mode)
    assert len(symbols) >= 3
    assert all(np.array_equal(symbol, echo) for symbol in symbols)


def test_other_round_trip_gives_cyclic_shift():
    rng = np.random.default_rng(2)
    echo = rng.integers(-8191, 8192, N)
    stream = capture.receive_stream(echo, 37, 5 * N)
    symbols, _ = capture.capture(stream, 40, "silicon")
    assert all(np.array_equal(symbol, np.roll(echo, -3)) for symbol in symbols)


def test_receive_stream_places_echo_of_sample_0_at_round_trip():
    echo = np.arange(N, dtype=np.int64)
    stream = capture.receive_stream(echo, 137, 3 * N, first_counter=11)
    counters = np.arange(11, 11 + 3 * N)
    assert np.array_equal(stream, (counters - 137) % N)


def test_periodic_echo_rule():
    # e[i] = sat14(round(sum_j h[j] x[(i - j) mod 2048], q))
    symbol = [int(v) for v in tables.load_symbol()]
    taps = [3000, -1500, 0, 600, 9000]
    shift = 12
    expected, saturated = [], False
    for i in range(N):
        total = sum(h * symbol[(i - j) % N] for j, h in enumerate(taps))
        value, hit = golden.saturate(golden.round_shift(total, shift), 14)
        expected.append(value)
        saturated |= hit
    flags = {}
    got = capture.periodic_echo(np.array(symbol), taps, shift, flags)
    assert got.tolist() == expected
    assert saturated and flags["overflow"]
