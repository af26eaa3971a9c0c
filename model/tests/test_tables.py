# ------------------------------------------------------------------
# test_tables.py - twiddle, test-symbol and window tables
# ------------------------------------------------------------------
import math

import numpy as np
import pytest

import golden
from model.selt import tables

ROOT = tables.ROOT
TWIDDLE_FILE = ROOT / "rtl" / "rom" / "twiddle_2048.hex"
SYMBOL_FILE = ROOT / "tests" / "cases" / "test_symbol.hex"
WINDOW_FILE = ROOT / "rtl" / "rom" / "window_1024.hex"


def data_words(path, digits):
    comments, data = golden.read_hex(path)
    assert len(comments) == 1 and "tables.py" in comments[0]
    assert all(len(line) == digits for line in data)
    return [int(line, 16) for line in data]


# ------------------------------------------------------------------
# Twiddle table
# ------------------------------------------------------------------

def test_twiddle_file_matches_rule():
    words = data_words(TWIDDLE_FILE, 9)
    assert len(words) == 2048
    expected = golden.twiddles()
    got = [(golden.signed(w >> 18, 18), golden.signed(w & 0x3FFFF, 18)) for w in words]
    assert got == expected


def test_twiddle_landmarks():
    table = golden.twiddles()
    assert table[0] == (65536, 0)
    assert table[512] == (0, -65536)
    assert table[1024] == (-65536, 0)
    assert table[1536] == (0, 65536)
    assert table[256] == (46341, -46341)
    assert max(abs(part) for entry in table for part in entry) == 65536


def test_twiddle_loader_matches_file():
    re, im = tables.load_twiddles()
    assert list(zip(re.tolist(), im.tolist())) == golden.twiddles()


# ------------------------------------------------------------------
# Test symbol
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def symbol_file():
    words = data_words(SYMBOL_FILE, 4)
    assert len(words) == 2048
    assert all(w < 1 << 14 for w in words)
    return [golden.signed(w, 14) for w in words]


def test_symbol_file_matches_rule(symbol_file):
    assert symbol_file == golden.symbol()


def test_symbol_has_no_rounding_tie():
    # a tie would let two exact generators disagree by one LSB
    wave = np.abs(golden.symbol_unrounded())
    assert np.min(np.abs(wave - np.floor(wave) - 0.5)) > 1e-6


def test_symbol_peak_and_crest_factor(symbol_file):
    samples = np.array(symbol_file, dtype=float)
    peak = np.max(np.abs(samples))
    assert peak == 7372 == round(0.9 * 8191)
    crest = 20 * math.log10(peak / math.sqrt(np.mean(samples ** 2)))
    assert round(crest, 2) == 3.74


def test_symbol_tones_flat_with_newman_phase(symbol_file):
    spectrum = np.fft.fft(np.array(symbol_file, dtype=float))
    tones = np.arange(2, 1023)
    level = np.abs(spectrum[tones])
    assert np.max(level) / np.min(level) < 1.001

    # the rounding of 2048 samples leaves about 13 rms in any bin
    for k in (0, 1, 1023, 1024):
        assert abs(spectrum[k]) < 80

    phase = np.angle(spectrum[tones])
    newman = np.pi * (tones - 2.0) ** 2 / 1021
    error = np.angle(np.exp(1j * (phase - newman)))
    assert np.max(np.abs(error)) < 1e-3


def test_symbol_loader_matches_file(symbol_file):
    assert tables.load_symbol().tolist() == symbol_file


# ------------------------------------------------------------------
# Reflectogram window
# ------------------------------------------------------------------

def test_window_file_matches_rule():
    words = data_words(WINDOW_FILE, 5)
    assert len(words) == 1024
    assert words == golden.window()
    assert tables.load_window().tolist() == words


def test_window_shape():
    table = golden.window()
    assert table[0] == 0
    assert table[12] == round(65536 * (1 + math.cos(math.pi * 12 / 1024)) / 2)
    assert all(table[k] < table[k + 1] for k in range(11))
    assert all(table[k] >= table[k + 1] for k in range(12, 1023))
    assert table[1023] == 0 and table[1015] > 0
    assert max(table) < 1 << 17
