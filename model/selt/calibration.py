# ------------------------------------------------------------------
# calibration.py - open-short-load correction per tone
# ------------------------------------------------------------------
from dataclasses import dataclass, field

import numpy as np

from .averager import AVG_LOG2_MAX

N_TONES = 1024
GAMMA_FRAC = 16
GAMMA_W = 18
NUM_W = 36
DEN_W = 18
DEN_FLOOR_MAX = 75
DEN_FLOOR_DEFAULT = 48
SHIFT_W = 7


def _limit(width):
    return (1 << (width - 1)) - 1


def _sat(value, width):
    limit = _limit(width)
    if value > limit:
        return limit, True
    if value < -limit:
        return -limit, True
    return value, False


def divq(x, p, gamma_frac=GAMMA_FRAC):
    """sign(x) * floor(|x| * 2^gamma_frac / p), before saturation."""
    quotient = (abs(x) << gamma_frac) // p
    return -quotient if x < 0 else quotient


def den_shift(den_re, den_im, width=DEN_W):
    """Smallest k >= 0 with both parts of den >> k inside +-(2^(width-1) - 1)."""
    limit = _limit(width)
    k = 0
    while abs(den_re >> k) > limit or abs(den_im >> k) > limit:
        k += 1
    return k


@dataclass
class ToneDetail:
    masked: bool
    shift: int = 0
    den_re: int = 0
    den_im: int = 0
    num_re: int = 0
    num_im: int = 0
    power: int = 0


@dataclass
class CalibrationResult:
    gamma_re: np.ndarray
    gamma_im: np.ndarray
    mask: np.ndarray
    mask_count: int
    num_saturated: int
    gamma_saturated: int
    details: list = field(repr=False, default_factory=list)

    @property
    def mask_flag(self):
        return self.mask_count != 0

    @property
    def overflow(self):
        return self.num_saturated + self.gamma_saturated != 0


class RoundTripMismatch(ValueError):
    """References and measurement captured with different L."""


def check_round_trip(reference_round_trips, meas_round_trip):
    """Raises RoundTripMismatch unless every reference has the measurement's L."""
    if any(int(value) != int(meas_round_trip) for value in reference_round_trips):
        raise RoundTripMismatch("references at L = {}, measurement at L = {}".format(
            ", ".join(str(int(value)) for value in reference_round_trips), meas_round_trip))


def normalize_sums(sums, avg_log2):
    if not 0 <= avg_log2 <= AVG_LOG2_MAX:
        raise ValueError("avg_log2 must be 0..16")
    shift = AVG_LOG2_MAX - avg_log2
    sum_i, sum_q = sums
    return ([int(v) << shift for v in sum_i], [int(v) << shift for v in sum_q])


def calibrate_tone(open_value, short_value, load_value, meas_value, den_floor,
                   gamma_frac=GAMMA_FRAC):
    """One tone from normalized complex values given as (re, im) int pairs.

    Returns (gamma_re, gamma_im, detail, num_saturated, gamma_saturated).
    """
    o_re, o_im = open_value
    s_re, s_im = short_value
    l_re, l_im = load_value
    m_re, m_im = meas_value

    # differences to the load
    d_re, d_im = m_re - l_re, m_im - l_im
    a_re, a_im = o_re - l_re, o_im - l_im
    b_re, b_im = s_re - l_re, s_im - l_im

    # numerator D(A - B)
    amb_re, amb_im = a_re - b_re, a_im - b_im
    num_re = d_re * amb_re - d_im * amb_im
    num_im = d_re * amb_im + d_im * amb_re

    # denominator (A + B)D - 2AB
    apb_re, apb_im = a_re + b_re, a_im + b_im
    ab_re = a_re * b_re - a_im * b_im
    ab_im = a_re * b_im + a_im * b_re
    den_re = apb_re * d_re - apb_im * d_im - 2 * ab_re
    den_im = apb_re * d_im + apb_im * d_re - 2 * ab_im

    # floor mask
    if max(abs(den_re), abs(den_im)) < 1 << den_floor:
        return 0, 0, ToneDetail(masked=True), False, False

    # denominator to 18 bits, numerator by the same shift
    k = den_shift(den_re, den_im)
    dk_re, dk_im = den_re >> k, den_im >> k
    nk_re, sat_re = _sat(num_re >> k, NUM_W)
    nk_im, sat_im = _sat(num_im >> k, NUM_W)

    # quotient by |den_k|^2
    power = dk_re * dk_re + dk_im * dk_im
    gamma_re, over_re = _sat(divq(nk_re * dk_re + nk_im * dk_im, power, gamma_frac), GAMMA_W)
    gamma_im, over_im = _sat(divq(nk_im * dk_re - nk_re * dk_im, power, gamma_frac), GAMMA_W)

    detail = ToneDetail(False, k, dk_re, dk_im, nk_re, nk_im, power)
    return gamma_re, gamma_im, detail, sat_re or sat_im, over_re or over_im


def calibrate(open_sums, short_sums, load_sums, meas_sums, open_log2, short_log2,
              load_log2, meas_log2, den_floor=DEN_FLOOR_DEFAULT, gamma_frac=GAMMA_FRAC,
              round_trips=None):
    """Gamma of every tone from the four (I, Q) sum arrays and their n.

    round_trips, when given, holds the L of open, short, load and the
    measurement, and any difference raises RoundTripMismatch.
    """
    if round_trips is not None:
        check_round_trip(round_trips[:3], round_trips[3])
    if not 0 <= den_floor <= DEN_FLOOR_MAX:
        raise ValueError("den_floor must be 0..75")
    inputs = [normalize_sums(open_sums, open_log2), normalize_sums(short_sums, short_log2),
              normalize_sums(load_sums, load_log2), normalize_sums(meas_sums, meas_log2)]
    gamma_re = np.zeros(N_TONES, dtype=np.int64)
    gamma_im = np.zeros(N_TONES, dtype=np.int64)
    mask = np.zeros(N_TONES, dtype=bool)
    details = []
    num_saturated = 0
    gamma_saturated = 0
    for tone in range(N_TONES):
        values = [(part[0][tone], part[1][tone]) for part in inputs]
        re, im, detail, num_sat, gamma_sat = calibrate_tone(*values, den_floor, gamma_frac)

        # DC is never corrected
        if tone == 0 and not detail.masked:
            re, im, detail, num_sat, gamma_sat = 0, 0, ToneDetail(masked=True), False, False
        gamma_re[tone], gamma_im[tone] = re, im
        mask[tone] = detail.masked
        num_saturated += num_sat
        gamma_saturated += gamma_sat
        details.append(detail)
    mask_count = int(mask[1:].sum())
    return CalibrationResult(gamma_re, gamma_im, mask, mask_count, num_saturated,
                             gamma_saturated, details)
