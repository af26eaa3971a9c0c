# ------------------------------------------------------------------
# golden.py - straightforward integer reference for the model tests
# ------------------------------------------------------------------
import math

import numpy as np

N = 2048
TONES = 1024
DATA_WIDTH = 18
ONE = 1 << 16
QUARTER_EXPONENT = (0, 2, 1, 3)


# ------------------------------------------------------------------
# Arithmetic rules
# ------------------------------------------------------------------

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    """Returns (clamped value, saturated)."""
    limit = (1 << (width - 1)) - 1
    if value > limit:
        return limit, True
    if value < -limit:
        return -limit, True
    return value, False


def truncate(value, shift):
    return value >> shift


def divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    negative = (numerator < 0) != (denominator < 0)
    return -quotient if negative else quotient


def bitrev(index, bits):
    result = 0
    for position in range(bits):
        if index >> position & 1:
            result |= 1 << (bits - 1 - position)
    return result


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def twiddles():
    table = []
    for m in range(N):
        angle = 2.0 * math.pi * m / N
        table.append((round_away(ONE * math.cos(angle)), round_away(-ONE * math.sin(angle))))
    return table


def symbol_unrounded():
    """Newman-phase multitone on tones 2 to 1022, scaled to a peak of 7372."""
    tones = np.arange(2, 1023)
    phases = np.pi * (tones - 2.0) ** 2 / 1021.0
    samples = np.arange(N)
    wave = np.zeros(N)
    for tone, phase in zip(tones, phases):
        wave += np.cos(2.0 * np.pi * ((tone * samples) % N) / N + phase)
    return wave * (7372.0 / np.max(np.abs(wave)))


def symbol():
    return [round_away(value) for value in symbol_unrounded()]


def window():
    table = []
    for k in range(TONES):
        rise = math.sin(math.pi * k / 24) ** 2 if k < 12 else 1.0
        table.append(round_away(ONE * rise * (1.0 + math.cos(math.pi * k / 1024)) / 2.0))
    return table


# ------------------------------------------------------------------
# Radix-2^2 transform, one element at a time
# ------------------------------------------------------------------

class Transform:
    def __init__(self, scale_mask, table=None):
        self.scale_mask = scale_mask
        self.table = table or twiddles()
        self.overflow = False

    def _clamp(self, value):
        value, hit = saturate(value, DATA_WIDTH)
        self.overflow |= hit
        return value

    def _butterfly(self, data, i, j, stage):
        (a_re, a_im), (b_re, b_im) = data[i], data[j]
        outputs = [a_re + b_re, a_im + b_im, a_re - b_re, a_im - b_im]
        if self.scale_mask >> stage & 1:
            outputs = [round_shift(value, 1) for value in outputs]
        outputs = [self._clamp(value) for value in outputs]
        data[i] = (outputs[0], outputs[1])
        data[j] = (outputs[2], outputs[3])

    def _rotate(self, data, i, m):
        w_re, w_im = self.table[m]
        x_re, x_im = data[i]
        product_re = round_shift(x_re * w_re - x_im * w_im, 16)
        product_im = round_shift(x_re * w_im + x_im * w_re, 16)
        data[i] = (self._clamp(product_re), self._clamp(product_im))

    def run(self, x_re, x_im):
        """Returns (re, im) lists in bit-reversed order."""
        data = [(int(a), int(b)) for a, b in zip(x_re, x_im)]
        for pair in range(5):
            size = N >> (2 * pair)
            half = size // 2
            quarter = size // 4
            for base in range(0, N, size):

                # first stage of the pair
                for n in range(half):
                    self._butterfly(data, base + n, base + n + half, 2 * pair)

                # second stage, -j on the lower half
                for n in range(quarter):
                    j = base + half + n + quarter
                    data[j] = (data[j][1], -data[j][0])
                for start in (base, base + half):
                    for n in range(quarter):
                        self._butterfly(data, start + n, start + n + quarter, 2 * pair + 1)

                # rotation by W_size^(r e(q))
                for q in range(4):
                    for r in range(quarter):
                        m = (r * QUARTER_EXPONENT[q] * (N // size)) % N
                        self._rotate(data, base + q * quarter + r, m)

        # final radix-2 stage
        for n in range(0, N, 2):
            self._butterfly(data, n, n + 1, 10)
        return [value[0] for value in data], [value[1] for value in data]


def transform(x_re, x_im, scale_mask, table=None):
    """Returns (re, im, overflow), bit-reversed order."""
    engine = Transform(scale_mask, table)
    re, im = engine.run(x_re, x_im)
    return re, im, engine.overflow


def natural(values):
    out = [0] * len(values)
    for position, value in enumerate(values):
        out[bitrev(position, 11)] = value
    return out


# ------------------------------------------------------------------
# Error bounds against the exact transform
# ------------------------------------------------------------------

def scaled_stages(mask):
    return [stage for stage in range(11) if mask >> stage & 1]


def error_bounds(x_re, x_im, mask):
    """Largest rms and per-bin error against the exact scaled DFT.

    Every rounding leaves at most half an LSB per part. An error entering
    after stage s passes through DFTs of 2048 / 2^(s+1) points and the
    later scaled stages, so its norm grows by sqrt(size) and its largest
    bin by size. The twiddle error adds its largest deviation times the
    data it multiplies. Without saturation the output error is at most the
    sum of these terms.
    """
    twiddle_error = max(abs(complex(*entry) / 65536 - np.exp(-2j * np.pi * m / N))
                        for m, entry in enumerate(twiddles()))
    norm = math.sqrt(float(np.sum(np.square(np.asarray(x_re, float))
                                  + np.square(np.asarray(x_im, float)))))
    rounding_norm = 0.5 * math.sqrt(2) * math.sqrt(N)
    rounding_peak = 0.5 * math.sqrt(2)
    data_peak = ((1 << 17) - 1) * math.sqrt(2)
    norm_bound, peak_bound = 0.0, 0.0
    for stage in range(11):
        norm *= math.sqrt(0.5) if mask >> stage & 1 else math.sqrt(2)
        size = N >> (stage + 1)
        gain = 2.0 ** -sum(1 for later in scaled_stages(mask) if later > stage)
        if mask >> stage & 1:
            norm_bound += gain * math.sqrt(size) * rounding_norm
            peak_bound += gain * size * rounding_peak
        if stage % 2 == 1 and stage < 10:
            norm_bound += gain * math.sqrt(size) * (rounding_norm + twiddle_error * norm)
            peak_bound += gain * size * (rounding_peak + twiddle_error * data_peak)
    return 1.01 * norm_bound / math.sqrt(N), 1.01 * peak_bound


def exact_dft(x_re, x_im, mask):
    x = np.asarray(x_re, float) + 1j * np.asarray(x_im, float)
    return np.fft.fft(x) / 2.0 ** len(scaled_stages(mask))


# ------------------------------------------------------------------
# Calibration of one port
# ------------------------------------------------------------------

def complex_product(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def calibrate(open_sums, short_sums, load_sums, meas_sums, logs, den_floor=48,
              gamma_frac=16):
    """Each sums argument is (I list, Q list); logs are the four n values."""
    gamma, mask, details = [], [], []
    overflow = False
    normalized = []
    for sums, n in zip((open_sums, short_sums, load_sums, meas_sums), logs):
        normalized.append([(int(sums[0][t]) << (16 - n), int(sums[1][t]) << (16 - n))
                           for t in range(TONES)])
    limit = (1 << 17) - 1
    for t in range(TONES):
        on, sn, ln, mn = (part[t] for part in normalized)
        d = (mn[0] - ln[0], mn[1] - ln[1])
        a = (on[0] - ln[0], on[1] - ln[1])
        b = (sn[0] - ln[0], sn[1] - ln[1])
        num = complex_product(d, (a[0] - b[0], a[1] - b[1]))
        first = complex_product((a[0] + b[0], a[1] + b[1]), d)
        second = complex_product(a, b)
        den = (first[0] - 2 * second[0], first[1] - 2 * second[1])

        # masked tones
        if t == 0 or max(abs(den[0]), abs(den[1])) < (1 << den_floor):
            gamma.append((0, 0))
            mask.append(1)
            details.append((0, 0, 0, 0, 0))
            continue

        # denominator to 18 bits
        k = 0
        while abs(truncate(den[0], k)) > limit or abs(truncate(den[1], k)) > limit:
            k += 1
        den_k = (truncate(den[0], k), truncate(den[1], k))
        num_re, hit_re = saturate(truncate(num[0], k), 36)
        num_im, hit_im = saturate(truncate(num[1], k), 36)
        power = den_k[0] ** 2 + den_k[1] ** 2

        # quotient
        real = num_re * den_k[0] + num_im * den_k[1]
        imag = num_im * den_k[0] - num_re * den_k[1]
        gamma_re, over_re = saturate(divide(real << gamma_frac, power), 18)
        gamma_im, over_im = saturate(divide(imag << gamma_frac, power), 18)
        overflow |= hit_re or hit_im or over_re or over_im
        gamma.append((gamma_re, gamma_im))
        mask.append(0)
        details.append((k, den_k[0], den_k[1], num_re, num_im))
    mask_count = sum(mask[1:])
    return {"gamma_re": [g[0] for g in gamma], "gamma_im": [g[1] for g in gamma],
            "mask": mask, "details": details, "mask_count": mask_count,
            "mask_flag": mask_count != 0, "overflow": overflow}


# ------------------------------------------------------------------
# Reflectogram and events
# ------------------------------------------------------------------

def windowed(gamma_re, gamma_im, table=None):
    table = table or window()
    out_re, out_im, overflow = [], [], False
    for g_re, g_im, w in zip(gamma_re, gamma_im, table):
        value_re, hit_re = saturate(round_shift(int(g_re) * w, 16), 18)
        value_im, hit_im = saturate(round_shift(int(g_im) * w, 16), 18)
        out_re.append(value_re)
        out_im.append(value_im)
        overflow |= hit_re or hit_im
    return out_re, out_im, overflow


def hermitian(window_re, window_im):
    x_re, x_im = [0] * N, [0] * N
    for k in range(TONES):
        x_re[k], x_im[k] = window_re[k], -window_im[k]
    for k in range(1, TONES):
        x_re[N - k], x_im[N - k] = window_re[k], window_im[k]
    return x_re, x_im


def reflectogram(gamma_re, gamma_im):
    """Returns (r natural order, overflow)."""
    window_re, window_im, window_overflow = windowed(gamma_re, gamma_im)
    x_re, x_im = hermitian(window_re, window_im)
    y_re, _, transform_overflow = transform(x_re, x_im, 0x1FF)
    return natural(y_re), window_overflow or transform_overflow


def interpolate(a, b, c):
    numerator = 8 * (a - c)
    denominator = a - 2 * b + c
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def search(r, thresholds, start, stop, merge=48):
    """Returns (list of (position, amplitude, polarity), count)."""
    events, count = [], 0
    previous = None
    previous_kept = False
    for n in range(max(start, 1), min(stop, N - 2) + 1):
        a, b, c = r[n - 1], r[n], r[n + 1]
        if abs(b) < thresholds[n >> 5]:
            continue
        if b > 0 and b > a and b >= c:
            polarity = 0
        elif b < 0 and b < a and b <= c:
            polarity = 1
        else:
            continue
        record = (16 * n + interpolate(a, b, c), b, polarity)
        if previous is not None and previous[1] == polarity and n - previous[0] <= merge:
            if abs(b) > abs(previous[2]):
                previous = (n, polarity, b)
                if previous_kept:
                    events[-1] = record
            continue
        count = min(count + 1, 255)
        previous = (n, polarity, b)
        previous_kept = len(events) < 8
        if previous_kept:
            events.append(record)
    return events, count


# ------------------------------------------------------------------
# Hex files
# ------------------------------------------------------------------

def read_hex(path):
    """Returns (comment lines, data lines) of a $readmemh file."""
    comments, data = [], []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            (comments if text.startswith("//") else data).append(text)
    return comments, data


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


def fields(word, widths):
    """Splits a word into fields, first width in the top bits, unsigned."""
    values = []
    shift = sum(widths)
    for width in widths:
        shift -= width
        values.append(word >> shift & ((1 << width) - 1))
    return values
