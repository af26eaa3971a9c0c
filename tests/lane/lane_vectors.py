# ------------------------------------------------------------------
# lane_vectors.py - transform and lane bench vectors from the model
# ------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from selt import fft, tables  # noqa: E402
from selt.fixed import bitrev_table  # noqa: E402

POINTS = 2048
TONES = 1024
LIMIT = (1 << 17) - 1
SAMPLE_LIMIT = (1 << 13) - 1

# Transform cases: name, scale mask, real-input build
CORE_CASES = (
    ("lane_real", fft.LANE_SCALE_MASK, 1),
    ("lane_complex", fft.LANE_SCALE_MASK, 0),
    ("all_stages", 0x7FF, 0),
    ("reflectogram", fft.REFLECTOGRAM_SCALE_MASK, 0),
    ("no_scaling", 0x000, 0),
    ("mixed_mask", 0x2D5, 0),
)

# Lane bench ports and symbols per port
LANE_PORTS = 3
LANE_SYMBOLS = 4


def to_field(value, width):
    return int(value) & ((1 << width) - 1)


def write_words(path, words, digits):
    with open(path, "w") as out:
        for word in words:
            out.write(format(word, "0{}x".format(digits)) + "\n")


# ------------------------------------------------------------------
# Symbols
# ------------------------------------------------------------------
def real_symbols(rng):
    test = tables.load_symbol()
    noise = rng.integers(-SAMPLE_LIMIT - 1, SAMPLE_LIMIT + 1, POINTS)
    square = np.where(rng.integers(0, 2, POINTS) == 1, SAMPLE_LIMIT, -SAMPLE_LIMIT - 1)
    steady = np.full(POINTS, SAMPLE_LIMIT)
    impulse = np.zeros(POINTS, dtype=np.int64)
    impulse[5] = -SAMPLE_LIMIT - 1
    quiet = rng.integers(-300, 300, POINTS)
    return [(s, np.zeros(POINTS, dtype=np.int64))
            for s in (test, noise, square, steady, impulse, quiet)]


def complex_symbols(rng):
    full = (1 << 17)
    wide = (rng.integers(-full, full, POINTS), rng.integers(-full, full, POINTS))
    corner = (np.where(rng.integers(0, 2, POINTS) == 1, full - 1, -full),
              np.where(rng.integers(0, 2, POINTS) == 1, full - 1, -full))
    small = (rng.integers(-64, 64, POINTS), rng.integers(-64, 64, POINTS))
    tone = np.arange(POINTS)
    chirp = (np.round(30000 * np.cos(2 * np.pi * tone * tone / (4 * POINTS))).astype(np.int64),
             np.round(-30000 * np.sin(2 * np.pi * tone * tone / (4 * POINTS))).astype(np.int64))
    moderate = (rng.integers(-2000, 2000, POINTS), rng.integers(-2000, 2000, POINTS))
    return [wide, corner, small, chirp, moderate]


# ------------------------------------------------------------------
# Input schedule
# ------------------------------------------------------------------
# Each entry: (kind, argument). "symbol" feeds one symbol, "holes" feeds
# one symbol with random valid gaps, "idle" drives n cycles with no
# sample and the given flush level, "stray" drives valid samples
# without a first flag.
SCHEDULE = (
    ("symbol", None), ("symbol", None), ("symbol", None),
    ("idle", (40, 1)),
    ("holes", None),
    ("idle", (25, 0)),
    ("idle", (3000, 1)),
    ("stray", 5),
    ("symbol", None),
    ("idle", (700, 1)),
    ("symbol", None),
)


def stimulus_words(symbols, tags, rng):
    """Per-cycle words: end, valid, first, flush, tag, re, im."""
    words = []

    def word(valid, first, flush, tag=0, re=0, im=0, end=0):
        return (end << 44 | valid << 43 | first << 42 | flush << 41 | tag << 36
                | to_field(re, 18) << 18 | to_field(im, 18))

    queue = list(range(len(symbols)))
    for kind, argument in SCHEDULE:
        if kind == "idle":
            count, flush = argument
            words.extend(word(0, 0, flush) for _ in range(count))
        elif kind == "stray":
            words.extend(word(1, 0, 1, 0, 1000, -1000) for _ in range(argument))
        else:
            number = queue.pop(0)
            re, im = symbols[number]
            for i in range(POINTS):
                if kind == "holes":
                    while rng.random() < 0.2:
                        words.append(word(0, 0, int(rng.integers(0, 2))))
                # first flag repeated inside the symbol must be ignored
                first = 1 if i == 0 or (kind == "holes" and i == 1000) else 0
                flush = int(rng.integers(0, 2))
                words.append(word(1, first, flush, tags[number], re[i], im[i]))
    assert not queue
    words.append(word(0, 0, 1, end=1))
    return words


def expected_words(symbols, tags, mask):
    """Per output: present, overflow, tag, re, im."""
    words = []
    for (re, im), tag in zip(symbols, tags):
        flags = {}
        out_re, out_im = fft.fft_bitreversed(re, im, mask, flags)
        overflow = int(flags.get("overflow", False))
        for value_re, value_im in zip(out_re, out_im):
            words.append(1 << 40 | overflow << 39 | tag << 36
                         | to_field(value_re, 18) << 18 | to_field(value_im, 18))
    return words


def write_core_cases(folder, rng):
    summary = []
    for name, mask, real in CORE_CASES:
        symbols = real_symbols(rng) if real else complex_symbols(rng)
        if not real:
            symbols = symbols + [real_symbols(rng)[1]]
        tags = [int(t) for t in rng.integers(0, 4, len(symbols))]
        write_words(folder / (name + "_stimulus.hex"), stimulus_words(symbols, tags, rng), 12)
        expected = expected_words(symbols, tags, mask)
        write_words(folder / (name + "_expected.hex"), expected, 11)
        flagged = sum((w >> 39) & 1 for w in expected[::POINTS])
        summary.append("{}: mask {:03x}, {} symbols, {} saturating".format(
            name, mask, len(symbols), flagged))
    return summary


# ------------------------------------------------------------------
# Lane bench
# ------------------------------------------------------------------
def write_lane_case(folder, rng):
    """Per port: samples of each symbol and the expected tones."""
    pool = real_symbols(rng)
    samples = []
    tones = []
    for port in range(LANE_PORTS):
        for number in range(LANE_SYMBOLS):
            if port == 1 and number == 2:
                re = pool[3][0]
            elif number == 0:
                re = np.roll(pool[0][0], 17 * port)
            else:
                re = rng.integers(-SAMPLE_LIMIT - 1, SAMPLE_LIMIT + 1, POINTS)
            flags = {}
            tone_i, tone_q = fft.lane_transform(re, flags)
            overflow = int(flags.get("overflow", False))
            samples.extend(to_field(v, 16) for v in re)
            tones.extend(1 << 37 | overflow << 36 | to_field(i, 18) << 18 | to_field(q, 18)
                         for i, q in zip(tone_i, tone_q))
    write_words(folder / "lane_samples.hex", samples, 4)
    write_words(folder / "lane_tones.hex", tones, 10)
    return "lane: {} ports x {} symbols".format(LANE_PORTS, LANE_SYMBOLS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, help="folder for bench vectors")
    parser.add_argument("--seed", type=int, default=2048)
    parser.add_argument("--corrupt", action="store_true",
                        help="also write copies with one expected value changed")
    args = parser.parse_args()
    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
        rng = np.random.default_rng(args.seed)
        for line in write_core_cases(args.out, rng):
            print(line)
        print(write_lane_case(args.out, rng))
        if args.corrupt:
            for name in ("lane_real_expected", "lane_tones"):
                lines = open(args.out / (name + ".hex")).read().split("\n")
                lines[3000] = format(int(lines[3000], 16) ^ 1, "0{}x".format(len(lines[3000])))
                open(args.out / (name + "_bad.hex"), "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
