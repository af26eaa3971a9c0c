# ------------------------------------------------------------------
# averager.py - per-tone coherent averager
# ------------------------------------------------------------------
import numpy as np

from .fft import lane_transform
from .fixed import sat
from .tables import N_FFT

SUM_W = 36
SUM_LIMIT = (1 << (SUM_W - 1)) - 1
AVG_LOG2_MAX = 16
SETTLE_MAX = 255
N_TONES = 1024
CHUNK = 256


class Averager:
    """One port's averager from avg_start to avg_done."""

    def __init__(self, avg_log2, settle=0):
        if not 0 <= avg_log2 <= AVG_LOG2_MAX:
            raise ValueError("avg_log2 must be 0..16")
        if not 0 <= settle <= SETTLE_MAX:
            raise ValueError("settle must be 0..255")
        self.avg_log2 = avg_log2
        self.settle = settle
        self.remaining = 1 << avg_log2
        self.sum_i = np.zeros(N_TONES, dtype=np.int64)
        self.sum_q = np.zeros(N_TONES, dtype=np.int64)
        self.started = False
        self.overflow = False

    @property
    def done(self):
        return self.remaining == 0

    def push(self, tones_i, tones_q):
        """Takes a batch of symbols, arrays (symbols, 1024) in tone order."""
        tones_i = np.asarray(tones_i, dtype=np.int64).reshape(-1, N_TONES)
        tones_q = np.asarray(tones_q, dtype=np.int64).reshape(-1, N_TONES)

        # settle symbols
        skip = min(self.settle, tones_i.shape[0])
        self.settle -= skip
        take = min(self.remaining, tones_i.shape[0] - skip)
        if take <= 0:
            return
        tones_i = tones_i[skip:skip + take]
        tones_q = tones_q[skip:skip + take]

        # first symbol written
        if not self.started:
            self.sum_i = tones_i[0].copy()
            self.sum_q = tones_q[0].copy()
            self.started = True
            tones_i, tones_q = tones_i[1:], tones_q[1:]
        self.remaining -= take

        # Sums of 18-bit tones never leave 36 bits for n <= 16, so the fast
        # path only checks that no partial sum crossed the limit.
        partial_i = self.sum_i + np.cumsum(tones_i, axis=0)
        partial_q = self.sum_q + np.cumsum(tones_q, axis=0)
        if partial_i.size == 0:
            return
        if np.abs(partial_i).max() <= SUM_LIMIT and np.abs(partial_q).max() <= SUM_LIMIT:
            self.sum_i, self.sum_q = partial_i[-1], partial_q[-1]
            return
        flags = {}
        for symbol in range(tones_i.shape[0]):
            self.sum_i = sat(self.sum_i + tones_i[symbol], SUM_W, flags)
            self.sum_q = sat(self.sum_q + tones_q[symbol], SUM_W, flags)
        self.overflow |= bool(flags.get("overflow"))


def accumulate(tone_symbols, avg_log2, settle=0, flags=None):
    """Sums 2^avg_log2 symbols of lane tones after skipping `settle`.

    tone_symbols is a pair (I, Q) of arrays (symbols, 1024) in natural tone
    order. Returns (sum_i, sum_q) as int64 arrays of 1024 tones.
    """
    averager = Averager(avg_log2, settle)
    averager.push(tone_symbols[0], tone_symbols[1])
    if not averager.done:
        raise ValueError("not enough symbols for settle {} and n = {}".format(settle, avg_log2))
    if flags is not None and averager.overflow:
        flags["overflow"] = True
    return averager.sum_i, averager.sum_q


def average_samples(symbols, avg_log2, settle=0, flags=None, lane_flags=None):
    """Lane transform and accumulation of kept time-domain symbols.

    The settle symbols pass through the lane too, so a saturation in them
    sets lane_flags["overflow"] as it would in the lane.
    """
    symbols = np.asarray(symbols, dtype=np.int64).reshape(-1, N_FFT)
    needed = settle + (1 << avg_log2)
    if symbols.shape[0] < needed:
        raise ValueError("need {} symbols, got {}".format(needed, symbols.shape[0]))
    averager = Averager(avg_log2, settle)
    for begin in range(0, needed, CHUNK):
        block = symbols[begin:min(begin + CHUNK, needed)]
        tones_i, tones_q = lane_transform(block, lane_flags)
        averager.push(tones_i, tones_q)
    if flags is not None and averager.overflow:
        flags["overflow"] = True
    return averager.sum_i, averager.sum_q


def normalize(sums, avg_log2):
    """Brings sums of 2^avg_log2 symbols to the scale of 2^16 symbols."""
    shift = AVG_LOG2_MAX - avg_log2
    return tuple(np.asarray(part, dtype=np.int64) << shift for part in sums)
