# ------------------------------------------------------------------
# fft.py - 2048-point radix-2^2 DIF transform, bit exact
# ------------------------------------------------------------------
import numpy as np

from .fixed import bitrev_table, round_shift, sat
from .tables import N_FFT, load_twiddles

DATA_W = 18
STAGES = 11
PAIRS = 5

# Stage scaling masks (bit s set: stage s halves its outputs)
LANE_SCALE_MASK = (1 << 3) | (1 << 5) | (1 << 7)
REFLECTOGRAM_SCALE_MASK = (1 << 9) - 1

# Quarter q of a radix-2^2 block holds bins 4k + QUARTER_BIN[q]
QUARTER_EXPONENT = (0, 2, 1, 3)

_twiddles = None
_bitrev = bitrev_table(STAGES)


def _tables():
    global _twiddles
    if _twiddles is None:
        _twiddles = load_twiddles()
    return _twiddles


def _butterfly(a_re, a_im, b_re, b_im, stage, scale_mask, flags):
    sum_re, sum_im = a_re + b_re, a_im + b_im
    dif_re, dif_im = a_re - b_re, a_im - b_im
    if scale_mask >> stage & 1:
        sum_re, sum_im = round_shift(sum_re, 1), round_shift(sum_im, 1)
        dif_re, dif_im = round_shift(dif_re, 1), round_shift(dif_im, 1)
    return (sat(sum_re, DATA_W, flags), sat(sum_im, DATA_W, flags),
            sat(dif_re, DATA_W, flags), sat(dif_im, DATA_W, flags))


def _rotate(re, im, w_re, w_im, flags):
    out_re = round_shift(re * w_re - im * w_im, 16)
    out_im = round_shift(re * w_im + im * w_re, 16)
    return sat(out_re, DATA_W, flags), sat(out_im, DATA_W, flags)


def fft_bitreversed(x_re, x_im, scale_mask, flags=None):
    """Transform of the last axis (2048 samples, natural order).

    Returns (re, im) in bit-reversed order: element p holds bin bitrev11(p).
    Every butterfly and rotation output saturates to +-(2**17 - 1); a
    saturation sets flags["overflow"] when a dict is passed.
    """
    tw_re, tw_im = _tables()
    re = np.array(x_re, dtype=np.int64).reshape(-1, N_FFT).copy()
    im = np.array(x_im, dtype=np.int64).reshape(-1, N_FFT).copy()
    batch = re.shape[0]
    size = N_FFT
    for pair in range(PAIRS):
        quarter = size // 4
        blocks = N_FFT // size

        # BF2I over halves of each block
        v_re = re.reshape(batch, blocks, 2, size // 2)
        v_im = im.reshape(batch, blocks, 2, size // 2)
        s_re, s_im, d_re, d_im = _butterfly(v_re[:, :, 0], v_im[:, :, 0],
                                            v_re[:, :, 1], v_im[:, :, 1],
                                            2 * pair, scale_mask, flags)
        re = np.stack([s_re, d_re], axis=2).reshape(batch, N_FFT)
        im = np.stack([s_im, d_im], axis=2).reshape(batch, N_FFT)

        # BF2II over quarters, -j on the lower half
        v_re = re.reshape(batch, blocks, 2, 2, quarter).copy()
        v_im = im.reshape(batch, blocks, 2, 2, quarter).copy()
        b_re = v_re[:, :, 1, 1].copy()
        v_re[:, :, 1, 1] = v_im[:, :, 1, 1]
        v_im[:, :, 1, 1] = -b_re
        s_re, s_im, d_re, d_im = _butterfly(v_re[:, :, :, 0], v_im[:, :, :, 0],
                                            v_re[:, :, :, 1], v_im[:, :, :, 1],
                                            2 * pair + 1, scale_mask, flags)
        re = np.stack([s_re, d_re], axis=3).reshape(batch, N_FFT)
        im = np.stack([s_im, d_im], axis=3).reshape(batch, N_FFT)

        # rotation by W_size^(r * e(q))
        r = np.arange(quarter)
        exponent = np.concatenate([r * e for e in QUARTER_EXPONENT])
        index = (exponent * (N_FFT // size)) % N_FFT
        w_re = np.tile(tw_re[index], blocks)
        w_im = np.tile(tw_im[index], blocks)
        re, im = _rotate(re, im, w_re, w_im, flags)
        size = quarter

    # final radix-2 stage on pairs
    v_re = re.reshape(batch, N_FFT // 2, 2)
    v_im = im.reshape(batch, N_FFT // 2, 2)
    s_re, s_im, d_re, d_im = _butterfly(v_re[:, :, 0], v_im[:, :, 0],
                                        v_re[:, :, 1], v_im[:, :, 1],
                                        STAGES - 1, scale_mask, flags)
    re = np.stack([s_re, d_re], axis=2).reshape(batch, N_FFT)
    im = np.stack([s_im, d_im], axis=2).reshape(batch, N_FFT)
    shape = np.shape(x_re)
    return re.reshape(shape), im.reshape(shape)


def fft_natural(x_re, x_im, scale_mask, flags=None):
    """Same transform, output reordered to natural bin order."""
    re, im = fft_bitreversed(x_re, x_im, scale_mask, flags)
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[..., _bitrev] = re
    out_im[..., _bitrev] = im
    return out_re, out_im


def lane_transform(samples, flags=None):
    """Echo transform lane: real 14-bit symbol in, tones 0..1023 out (I, Q)."""
    samples = np.asarray(samples, dtype=np.int64)
    re, im = fft_natural(samples, np.zeros_like(samples), LANE_SCALE_MASK, flags)
    return re[..., :N_FFT // 2], im[..., :N_FFT // 2]
