# ------------------------------------------------------------------
# fixed.py - integer rounding and saturation rules
# ------------------------------------------------------------------
import numpy as np


def sat(value, width, flags=None):
    """Symmetric saturation to +-(2**(width-1) - 1)."""
    limit = (1 << (width - 1)) - 1
    value = np.asarray(value)
    if flags is not None and np.any((value > limit) | (value < -limit)):
        flags["overflow"] = True
    return np.clip(value, -limit, limit)


def round_shift(value, shift):
    """Add half an LSB, then arithmetic shift right (round half up)."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def bitrev(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def bitrev_table(bits):
    return np.array([bitrev(i, bits) for i in range(1 << bits)], dtype=np.int64)
