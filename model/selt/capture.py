# ------------------------------------------------------------------
# capture.py - capture windows and periodic echo generation
# ------------------------------------------------------------------
import numpy as np

from .fixed import round_shift, sat
from .tables import N_FFT, SAMPLE_W

COUNTER_W = 12
COUNTER_MASK = (1 << COUNTER_W) - 1

PROTOTYPE = "prototype"
SILICON = "silicon"
MODES = (PROTOTYPE, SILICON)


def window_kept(start_counter, mode):
    if mode == SILICON:
        return True
    if mode == PROTOTYPE:
        return (start_counter >> 11) & 1 == 0
    raise ValueError("unknown mode {!r}".format(mode))


def window_starts(count, round_trip, first_counter=0):
    """Counter values (unwrapped) at which complete windows start.

    The stream holds `count` samples, sample j taken at counter value
    first_counter + j.
    """
    if not 0 <= round_trip < N_FFT:
        raise ValueError("round trip must be 0..2047")
    offset = (round_trip - first_counter) % N_FFT
    starts = []
    position = offset
    while position + N_FFT <= count:
        starts.append(first_counter + position)
        position += N_FFT
    return starts


def capture(stream, round_trip, mode, first_counter=0):
    """Cuts the kept windows out of one port's receive stream.

    Returns (symbols, start_counters): an int64 array (kept, 2048) and the
    12-bit counter value at the start of each kept window.
    """
    stream = np.asarray(stream, dtype=np.int64)
    kept = []
    counters = []
    for start in window_starts(len(stream), round_trip, first_counter):
        counter = start & COUNTER_MASK
        if window_kept(counter, mode):
            begin = start - first_counter
            kept.append(stream[begin:begin + N_FFT])
            counters.append(counter)
    symbols = np.array(kept, dtype=np.int64).reshape(len(kept), N_FFT)
    return symbols, counters


def periodic_echo(symbol, taps, shift, flags=None):
    """One period of the echo of the repeated symbol through an integer FIR.

    e[i] = sat14(round_shift(sum_j taps[j] * symbol[(i - j) mod 2048], shift))
    """
    symbol = np.asarray(symbol, dtype=np.int64)
    if symbol.shape != (N_FFT,):
        raise ValueError("symbol must hold 2048 samples")
    values = symbol.astype(object)
    accumulator = np.zeros(N_FFT, dtype=object)
    for j, tap in enumerate(taps):
        if int(tap) != 0:
            accumulator = accumulator + int(tap) * np.roll(values, j)
    rounded = [round_shift(int(v), shift) for v in accumulator]
    return sat(np.array(rounded, dtype=object), SAMPLE_W, flags).astype(np.int64)


def receive_stream(echo, round_trip, count, first_counter=0, noise=None):
    """Receive samples at counters first_counter .. first_counter + count - 1.

    The echo of TX sample 0 (sent at counter mod 2048 == 0) arrives at
    counter mod 2048 == round_trip. Optional integer noise of the same
    length is added before 14-bit saturation.
    """
    echo = np.asarray(echo, dtype=np.int64)
    counters = np.arange(first_counter, first_counter + count, dtype=np.int64)
    stream = echo[(counters - round_trip) % N_FFT]
    if noise is not None:
        stream = sat(stream + np.asarray(noise, dtype=np.int64), SAMPLE_W)
    return stream
