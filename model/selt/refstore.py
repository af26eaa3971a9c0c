# ------------------------------------------------------------------
# refstore.py - stored sum, Gamma and reflectogram records
# ------------------------------------------------------------------
import numpy as np

N_TONES = 1024
N_SAMPLES = 2048
SUM_W = 36
GAMMA_W = 18
REFLECTOGRAM_W = 18
ROUND_TRIP_W = 11
LOG2_BITS = 5

SUM_WORDS = 8
GAMMA_WORDS = 4
REFLECTOGRAM_WORDS = 2

OPEN, SHORT, LOAD = 0, 1, 2
STANDARDS = (OPEN, SHORT, LOAD)
STANDARD_NAMES = ("open", "short", "load")

# SDRAM word addresses
REF_SLOT_WORDS = 8192
MEAS_BASE = 0x048000
GAMMA_BASE = 0x060000
REFLECTOGRAM_BASE = 0x06C000
PORT_SLOT_WORDS = 4096
FLAG_OVERFLOW = 1 << 0
FLAG_NOISE = 1 << 1


class NoiseReference(ValueError):
    """A noise record was read where a sum record was expected."""


def ref_address(port, standard):
    return (port * 3 + standard) * REF_SLOT_WORDS


def meas_address(port):
    return MEAS_BASE + port * REF_SLOT_WORDS


def gamma_address(port):
    return GAMMA_BASE + port * PORT_SLOT_WORDS


def reflectogram_address(port):
    return REFLECTOGRAM_BASE + port * PORT_SLOT_WORDS


# ------------------------------------------------------------------
# Field helpers
# ------------------------------------------------------------------

def _split(values, width):
    """16-bit words of a signed field, low first, the top one sign-extended."""
    values = np.asarray(values, dtype=np.int64)
    if np.any(values >= 1 << (width - 1)) or np.any(values < -(1 << (width - 1))):
        raise ValueError("value does not fit {} bits".format(width))
    return [(values >> low) & 0xFFFF for low in range(0, width, 16)]


def _join(words, width):
    """Inverse of _split: takes only the field's own bits of the top word."""
    value = np.zeros(np.shape(words[0]), dtype=np.int64)
    for index, word in enumerate(words):
        value |= (np.asarray(word, dtype=np.int64) & 0xFFFF) << (16 * index)
    value &= (1 << width) - 1
    return np.where(value >= 1 << (width - 1), value - (1 << width), value)


def _top_word_valid(words, width):
    """True where the top word is the exact sign extension of the field."""
    top_bits = width - 16 * (len(words) - 1)
    top = np.asarray(words[-1], dtype=np.int64)
    sign = (top >> (top_bits - 1)) & 1
    upper = top >> top_bits
    return np.where(sign == 1, upper == (0xFFFF >> top_bits), upper == 0)


# ------------------------------------------------------------------
# Sum record, 8 words per tone
# ------------------------------------------------------------------

def pack_sums(sum_i, sum_q, avg_log2, overflow=False, round_trip=0):
    """Returns 8192 unsigned 16-bit words, tone t at words 8t .. 8t + 7."""
    if not 0 <= round_trip < 1 << ROUND_TRIP_W:
        raise ValueError("round trip must be 0..2047")
    words = np.zeros((N_TONES, SUM_WORDS), dtype=np.int64)
    words[:, 0:3] = np.stack(_split(sum_i, SUM_W), axis=1)
    words[:, 3:6] = np.stack(_split(sum_q, SUM_W), axis=1)
    words[:, 6] = round_trip << LOG2_BITS | avg_log2
    words[:, 7] = FLAG_OVERFLOW if overflow else 0
    return words.reshape(-1)


def has_noise_mark(words):
    """Bit 1 of word 7 of tone 0, set only in noise records."""
    return bool(int(np.asarray(words, dtype=np.int64).reshape(-1)[7]) & FLAG_NOISE)


def unpack_sums(words, check=False):
    """Returns (sum_i, sum_q, avg_log2, overflow) from a sum record.

    avg_log2 and the flags are taken from tone 0, as the engine does.
    A record with the noise mark raises NoiseReference. With check set, a
    malformed record raises ValueError.
    """
    if has_noise_mark(words):
        raise NoiseReference("record carries the noise mark")
    words = np.asarray(words, dtype=np.int64).reshape(N_TONES, SUM_WORDS)
    fields_i = [words[:, 0], words[:, 1], words[:, 2]]
    fields_q = [words[:, 3], words[:, 4], words[:, 5]]
    if check:
        if not (_top_word_valid(fields_i, SUM_W).all() and _top_word_valid(fields_q, SUM_W).all()):
            raise ValueError("sum record top words are not sign extensions")
        if np.any(words[:, 6] != words[0, 6]) or np.any(words[:, 7] != words[0, 7]):
            raise ValueError("sum record header words differ between tones")
        if not 0 <= words[0, 6] & 0x1F <= 16:
            raise ValueError("sum record avg_log2 out of range")
    sum_i = _join(fields_i, SUM_W)
    sum_q = _join(fields_q, SUM_W)
    avg_log2 = int(words[0, 6]) & 0x1F
    overflow = bool(words[0, 7] & FLAG_OVERFLOW)
    return sum_i, sum_q, avg_log2, overflow


def unpack_round_trip(words):
    """The L with which a sum record was stored, from tone 0."""
    return int(words[6]) >> LOG2_BITS & ((1 << ROUND_TRIP_W) - 1)


# ------------------------------------------------------------------
# Gamma record, 4 words per tone
# ------------------------------------------------------------------

def pack_gamma(gamma_re, gamma_im):
    words = np.zeros((N_TONES, GAMMA_WORDS), dtype=np.int64)
    words[:, 0:2] = np.stack(_split(gamma_re, GAMMA_W), axis=1)
    words[:, 2:4] = np.stack(_split(gamma_im, GAMMA_W), axis=1)
    return words.reshape(-1)


def unpack_gamma(words):
    words = np.asarray(words, dtype=np.int64).reshape(N_TONES, GAMMA_WORDS)
    gamma_re = _join([words[:, 0], words[:, 1]], GAMMA_W)
    gamma_im = _join([words[:, 2], words[:, 3]], GAMMA_W)
    return gamma_re, gamma_im


# ------------------------------------------------------------------
# Reflectogram record, 2 words per sample
# ------------------------------------------------------------------

def pack_reflectogram(samples):
    samples = np.asarray(samples, dtype=np.int64)
    words = np.stack(_split(samples, REFLECTOGRAM_W), axis=1)
    return words.reshape(-1)


def unpack_reflectogram(words):
    words = np.asarray(words, dtype=np.int64).reshape(N_SAMPLES, REFLECTOGRAM_WORDS)
    return _join([words[:, 0], words[:, 1]], REFLECTOGRAM_W)
