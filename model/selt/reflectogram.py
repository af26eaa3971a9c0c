# ------------------------------------------------------------------
# reflectogram.py - windowed inverse transform of Gamma
# ------------------------------------------------------------------
import numpy as np

from . import fft
from .fixed import bitrev_table, round_shift, sat
from .tables import N_FFT, load_window

N_TONES = N_FFT // 2
WINDOW_SHIFT = 16
DATA_W = 18

_window = None


def window_table():
    global _window
    if _window is None:
        _window = load_window()
    return _window


def apply_window(gamma_re, gamma_im, window=None, flags=None):
    """Gw[k] = sat18(round_shift(G[k] * w[k], 16)) for k = 0..1023."""
    w = window_table() if window is None else np.asarray(window, dtype=np.int64)
    gamma_re = np.asarray(gamma_re, dtype=np.int64)
    gamma_im = np.asarray(gamma_im, dtype=np.int64)
    windowed_re = sat(round_shift(gamma_re * w, WINDOW_SHIFT), DATA_W, flags)
    windowed_im = sat(round_shift(gamma_im * w, WINDOW_SHIFT), DATA_W, flags)
    return windowed_re, windowed_im


def transform_input(windowed_re, windowed_im):
    """Hermitian 2048-point input: conj(Gw) below 1024, Gw mirrored above."""
    x_re = np.zeros(N_FFT, dtype=np.int64)
    x_im = np.zeros(N_FFT, dtype=np.int64)
    x_re[:N_TONES] = windowed_re
    x_im[:N_TONES] = -np.asarray(windowed_im, dtype=np.int64)
    x_re[N_FFT - 1:N_TONES:-1] = windowed_re[1:]
    x_im[N_FFT - 1:N_TONES:-1] = windowed_im[1:]
    return x_re, x_im


def reflectogram(gamma_re, gamma_im, window=None, scale_mask=None, flags=None):
    """r[n], n = 0..2047 in natural order, 18-bit.

    Returns (r, windowed_re, windowed_im). flags["overflow"] is set by a
    saturation of the window product or of the transform.
    """
    if scale_mask is None:
        scale_mask = fft.REFLECTOGRAM_SCALE_MASK
    windowed_re, windowed_im = apply_window(gamma_re, gamma_im, window, flags)
    x_re, x_im = transform_input(windowed_re, windowed_im)
    y_re, _ = fft.fft_bitreversed(x_re, x_im, scale_mask, flags)
    r = np.empty(N_FFT, dtype=np.int64)
    r[bitrev_table(fft.STAGES)] = y_re
    return r, windowed_re, windowed_im
