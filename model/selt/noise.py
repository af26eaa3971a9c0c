# ------------------------------------------------------------------
# noise.py - quiet-line noise mode, bit exact
# ------------------------------------------------------------------
import math

import numpy as np

from . import refstore
from .averager import AVG_LOG2_MAX, CHUNK, N_TONES, SETTLE_MAX
from .fft import lane_transform
from .tables import N_FFT, ROOT, SAMPLE_W

POWER_W = 51
POWER_W_MAX = 62
DEFAULT_SHIFT = 2
SHIFT_MAX = 3
GUARD_CYCLES = {"prototype": 32768, "silicon": 32768}
SAMPLE_LIMIT = (1 << (SAMPLE_W - 1)) - 1

# conversion constants
SAMPLE_RATE = 35.328e6
TONE_SPACING = SAMPLE_RATE / N_FFT
LANE_POWER_GAIN = 1.0 / 64
V_LSB = 1.0 / 8192
G_RX = 1.5
R_LINE = 100.0
MILLIWATT = 1e-3

# engine floor, lane-output power per tone and shift
FLOOR_FILE = ROOT / "tests" / "cases" / "engine_floor.txt"
FLOOR_CLAMP = 1.0 / 16

# noise record fields
NOISE_MARK = refstore.FLAG_NOISE
SHIFT_BIT = 2
LANE_OVERFLOW = 1 << 4


def _check_shift(shift):
    if not 0 <= shift <= SHIFT_MAX:
        raise ValueError("shift must be 0..3")


# ------------------------------------------------------------------
# Lane input shift and power
# ------------------------------------------------------------------

def shift_input(samples, shift):
    """sat14(x * 2^s) for s = 1 to 3; at s = 0 the samples pass unchanged.

    Returns (shifted samples, any sample saturated).
    """
    _check_shift(shift)
    samples = np.asarray(samples, dtype=np.int64)
    if shift == 0:
        return samples.copy(), False
    shifted = samples << shift
    saturated = bool(np.any(np.abs(shifted) > SAMPLE_LIMIT))
    return np.clip(shifted, -SAMPLE_LIMIT, SAMPLE_LIMIT), saturated


def tone_power(tones_i, tones_q):
    """Exact I^2 + Q^2 of 18-bit lane tones, below 2^35."""
    tones_i = np.asarray(tones_i, dtype=np.int64)
    tones_q = np.asarray(tones_q, dtype=np.int64)
    return tones_i * tones_i + tones_q * tones_q


# ------------------------------------------------------------------
# Power averager
# ------------------------------------------------------------------

class PowerAverager:
    """One port's averager in power mode, from avg_start to avg_done."""

    def __init__(self, avg_log2, settle=0, power_w=POWER_W):
        if not 0 <= avg_log2 <= AVG_LOG2_MAX:
            raise ValueError("avg_log2 must be 0..16")
        if not 0 <= settle <= SETTLE_MAX:
            raise ValueError("settle must be 0..255")
        if not 1 <= power_w <= POWER_W_MAX:
            raise ValueError("power_w must be 1..{}".format(POWER_W_MAX))
        self.avg_log2 = avg_log2
        self.settle = settle
        self.power_w = power_w
        self.limit = (1 << power_w) - 1
        self.remaining = 1 << avg_log2
        self.total = np.zeros(N_TONES, dtype=np.int64)
        self.overflow = False

    @property
    def done(self):
        return self.remaining == 0

    @property
    def sums(self):
        return np.minimum(self.total, self.limit).astype(np.uint64)

    def push(self, tones_i, tones_q):
        """Takes a batch of symbols, arrays (symbols, 1024) in tone order."""
        power = tone_power(tones_i, tones_q).reshape(-1, N_TONES)
        skip = min(self.settle, power.shape[0])
        self.settle -= skip
        take = min(self.remaining, power.shape[0] - skip)
        if take <= 0:
            return
        self.remaining -= take

        # The sum only grows, so min(SP + P, limit) symbol by symbol equals
        # the plain sum clamped at the end; the flag is any partial sum
        # above the limit. 2^16 symbols of P < 2^35 keep the plain sum in
        # int64.
        partial = self.total + np.cumsum(power[skip:skip + take], axis=0)
        self.overflow |= bool(np.any(partial[-1] > self.limit))
        self.total = partial[-1]


def _pair(tone_symbols):
    if isinstance(tone_symbols, (tuple, list)) and len(tone_symbols) == 2:
        return tone_symbols[0], tone_symbols[1]
    array = np.asarray(tone_symbols)
    if array.ndim == 3 and array.shape[0] == 2:
        return array[0], array[1]
    raise ValueError("tone_symbols must be a pair (I, Q) of arrays (symbols, 1024)")


def accumulate_power(tone_symbols, avg_log2, settle=0, power_w=POWER_W):
    """Power sums of 2^avg_log2 symbols of lane tones after `settle`.

    tone_symbols is a pair (I, Q) of arrays (symbols, 1024) in natural tone
    order. Returns (sums, overflow), sums as uint64 per tone.
    """
    tones_i, tones_q = _pair(tone_symbols)
    averager = PowerAverager(avg_log2, settle, power_w)
    averager.push(tones_i, tones_q)
    if not averager.done:
        raise ValueError("not enough symbols for settle {} and n = {}".format(settle, avg_log2))
    return averager.sums, averager.overflow


def normalize_power(sums, avg_log2):
    """PN = SP << (16 - n), uint64 where it fits and Python ints otherwise."""
    if not 0 <= avg_log2 <= AVG_LOG2_MAX:
        raise ValueError("avg_log2 must be 0..16")
    values = [int(value) << (AVG_LOG2_MAX - avg_log2) for value in np.asarray(sums).tolist()]
    if max(values, default=0) < 1 << 64:
        return np.array(values, dtype=np.uint64)
    return np.array(values, dtype=object)


def power_run(sample_symbols, shift, avg_log2, settle=0, power_w=POWER_W):
    """Kept 14-bit symbols through the input shift, lane, power and averager.

    Returns (sums, overflow, lane_overflow, counted_lane_overflow). The
    settle symbols pass through the lane too, so their saturation sets
    lane_overflow as in the engine. counted_lane_overflow covers only the
    2^avg_log2 counted symbols, as word 7 bit 4 of the noise record does.
    """
    _check_shift(shift)
    symbols = np.asarray(sample_symbols, dtype=np.int64).reshape(-1, N_FFT)
    needed = settle + (1 << avg_log2)
    if symbols.shape[0] < needed:
        raise ValueError("need {} symbols, got {}".format(needed, symbols.shape[0]))
    averager = PowerAverager(avg_log2, settle, power_w)
    lane_overflow = counted_overflow = False

    # settle symbols in blocks of their own, so the flags split at the first counted symbol
    starts = list(range(0, settle, CHUNK)) + list(range(settle, needed, CHUNK))
    ends = starts[1:] + [needed]
    for begin, end in zip(starts, ends):
        block, saturated = shift_input(symbols[begin:end], shift)
        flags = {}
        tones_i, tones_q = lane_transform(block, flags)
        saturated = saturated or bool(flags.get("overflow"))
        lane_overflow |= saturated
        if begin >= settle:
            counted_overflow |= saturated
        averager.push(tones_i, tones_q)
    return averager.sums, averager.overflow, lane_overflow, counted_overflow


def noise_samples_to_sums(sample_symbols, shift, avg_log2, settle=0, power_w=POWER_W):
    """power_run without the counted-symbol flag: (sums, overflow, lane_overflow)."""
    return power_run(sample_symbols, shift, avg_log2, settle, power_w)[:3]


# ------------------------------------------------------------------
# Noise record, 8 words per tone
# ------------------------------------------------------------------

def pack_noise_record(sums, avg_log2, round_trip, overflow, shift, lane_overflow=False):
    """8192 words, tone t at words 8t .. 8t + 7."""
    values = [int(value) for value in np.asarray(sums).tolist()]
    if len(values) != N_TONES:
        raise ValueError("a noise record holds 1024 tones")
    if min(values) < 0 or max(values) >= 1 << POWER_W:
        raise ValueError("power sum does not fit {} bits".format(POWER_W))
    if not 0 <= avg_log2 <= AVG_LOG2_MAX:
        raise ValueError("avg_log2 must be 0..16")
    if not 0 <= round_trip < 1 << refstore.ROUND_TRIP_W:
        raise ValueError("round trip must be 0..2047")
    _check_shift(shift)
    header = round_trip << refstore.LOG2_BITS | avg_log2
    flags = NOISE_MARK | shift << SHIFT_BIT | (refstore.FLAG_OVERFLOW if overflow else 0)
    flags |= LANE_OVERFLOW if lane_overflow else 0
    words = []
    for value in values:
        words += [value & 0xFFFF, value >> 16 & 0xFFFF, value >> 32 & 0xFFFF, value >> 48 & 0x7,
                  0, 0, header, flags]
    return words


def is_noise_record(words):
    return refstore.has_noise_mark(words)


def unpack_noise_record(words, check=False):
    """Fields of a noise record, header and flags from tone 0.

    With check set, a record that is not a well-formed noise record raises
    ValueError.
    """
    words = np.asarray(words, dtype=np.int64).reshape(N_TONES, refstore.SUM_WORDS) & 0xFFFF
    if check:
        if not words[0, 7] & NOISE_MARK:
            raise ValueError("record carries no noise mark")
        if np.any(words[:, 3] >> 3) or np.any(words[:, 4:6]) or np.any(words[:, 7] >> 5):
            raise ValueError("noise record has bits set outside its fields")
        if np.any(words[:, 6] != words[0, 6]) or np.any(words[:, 7] != words[0, 7]):
            raise ValueError("noise record header words differ between tones")
        if words[0, 6] & 0x1F > AVG_LOG2_MAX:
            raise ValueError("noise record avg_log2 out of range")
    sums = (words[:, 0] | words[:, 1] << 16 | words[:, 2] << 32 | (words[:, 3] & 0x7) << 48)
    flags = int(words[0, 7])
    return {"sums": sums.astype(np.uint64),
            "avg_log2": int(words[0, 6]) & 0x1F,
            "round_trip": refstore.unpack_round_trip(words[0]),
            "overflow": bool(flags & refstore.FLAG_OVERFLOW),
            "shift": flags >> SHIFT_BIT & SHIFT_MAX,
            "lane_overflow": bool(flags & LANE_OVERFLOW),
            "noise": bool(flags & NOISE_MARK)}


# ------------------------------------------------------------------
# Conversion to dBm/Hz
# ------------------------------------------------------------------

def _density_of_power(mean_power, shift):
    _check_shift(shift)
    transform_power = np.asarray(mean_power, dtype=float) / (LANE_POWER_GAIN * 4 ** shift)
    return 2.0 * transform_power * (V_LSB / G_RX) ** 2 / (N_FFT ** 2 * TONE_SPACING)


def _dbm(density):
    with np.errstate(divide="ignore"):
        result = 10.0 * np.log10(density / R_LINE / MILLIWATT)
    result[0] = math.nan
    return result


def density_volts(pn, shift):
    """One-sided density S_V in V^2/Hz per tone, floor included."""
    return _density_of_power(np.asarray(pn).astype(float) / float(1 << AVG_LOG2_MAX), shift)


def to_dbm_per_hz(pn, shift):
    """Reading in dBm/Hz per tone before the floor is removed; tone 0 is NaN."""
    return _dbm(density_volts(pn, shift))


_floor = None


def load_floor():
    """Engine floor, array (shift, tone) of lane-output power in LSB^2."""
    global _floor
    if _floor is None:
        if not FLOOR_FILE.exists():
            raise FileNotFoundError("engine floor table missing: {}".format(FLOOR_FILE))
        rows = [line.split() for line in FLOOR_FILE.read_text().splitlines()
                if line.strip() and not line.startswith("#")]
        table = np.array(rows, dtype=float)
        if table.shape != (N_TONES, SHIFT_MAX + 2) or \
                not np.array_equal(table[:, 0], np.arange(N_TONES)):
            raise ValueError("engine floor table {} is malformed".format(FLOOR_FILE))
        _floor = table[:, 1:].T.copy()
    return _floor


def line_power(pn, shift):
    """Mean lane-output power of the line alone per tone, and the tones below the floor.

    The floor of the record's shift is taken off. Where less than
    FLOOR_CLAMP of the floor is left, the tone is below the floor and its
    power is clamped to FLOOR_CLAMP times the floor.
    """
    _check_shift(shift)
    floor = load_floor()[shift]
    line = np.asarray(pn).astype(float) / float(1 << AVG_LOG2_MAX) - floor
    below = line < FLOOR_CLAMP * floor
    return np.where(below, FLOOR_CLAMP * floor, line), below


def line_noise_dbm(pn, shift):
    """Quiet-line noise in dBm/Hz per tone with the engine floor removed.

    Returns (noise, below): tone 0 is NaN, and below marks the tones
    reported as below the floor at their clamped value.
    """
    power, below = line_power(pn, shift)
    return _dbm(_density_of_power(power, shift)), below
