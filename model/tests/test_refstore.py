# ------------------------------------------------------------------
# test_refstore.py - stored sum, Gamma and reflectogram records
# ------------------------------------------------------------------
import numpy as np
import pytest

import golden
from model.selt import calibration, refstore

TONES = 1024
SUM_LIMIT = (1 << 35) - 1
LEGAL_SUM = 65536 * ((1 << 17) - 1)


def sum_words(i_value, q_value, avg_log2, overflow, round_trip):
    """The eight words of one tone, field by field."""
    words = []
    for value in (i_value, q_value):
        words.append(value & 0xFFFF)
        words.append(value >> 16 & 0xFFFF)
        words.append((value >> 32 & 0xF) | (0xFFF0 if value < 0 else 0))
    words.append(round_trip << 5 | avg_log2 & 0x1F)
    words.append(1 if overflow else 0)
    return words


def edge_sums():
    rng = np.random.default_rng(21)
    sum_i = rng.integers(-SUM_LIMIT, SUM_LIMIT + 1, TONES)
    sum_q = rng.integers(-LEGAL_SUM, LEGAL_SUM + 1, TONES)
    edges = [0, -1, 1, SUM_LIMIT, -SUM_LIMIT, -(1 << 35), LEGAL_SUM, -LEGAL_SUM,
             1 << 32, -(1 << 32), (1 << 32) - 1, -(1 << 32) - 1, 0xFFFF, -0x10000]
    sum_i[:len(edges)] = edges
    sum_q[TONES - len(edges):] = edges
    return sum_i, sum_q


# ------------------------------------------------------------------
# Sum record
# ------------------------------------------------------------------

@pytest.mark.parametrize("avg_log2, overflow, round_trip",
                         [(16, False, 0), (0, True, 2047), (7, False, 37)])
def test_sum_record_layout(avg_log2, overflow, round_trip):
    sum_i, sum_q = edge_sums()
    words = refstore.pack_sums(sum_i, sum_q, avg_log2, overflow, round_trip)
    assert len(words) == 8192
    expected = []
    for t in range(TONES):
        expected += sum_words(int(sum_i[t]), int(sum_q[t]), avg_log2, overflow, round_trip)
    assert [int(w) for w in words] == expected


@pytest.mark.parametrize("avg_log2, overflow, round_trip",
                         [(16, False, 37), (16, True, 0), (0, False, 2047), (5, True, 1024)])
def test_sum_record_round_trip(avg_log2, overflow, round_trip):
    sum_i, sum_q = edge_sums()
    words = refstore.pack_sums(sum_i, sum_q, avg_log2, overflow, round_trip)
    got_i, got_q, got_log2, got_overflow = refstore.unpack_sums(words, check=True)
    assert got_i.tolist() == sum_i.tolist()
    assert got_q.tolist() == sum_q.tolist()
    assert (got_log2, got_overflow) == (avg_log2, overflow)
    assert refstore.unpack_round_trip(words) == round_trip


@pytest.mark.parametrize("round_trip", [-1, 2048])
def test_round_trip_outside_eleven_bits_rejected(round_trip):
    sum_i, sum_q = edge_sums()
    with pytest.raises(ValueError):
        refstore.pack_sums(sum_i, sum_q, 16, False, round_trip)


def test_reader_takes_only_the_field_bits():
    # bits 15 to 4 of words 2 and 5 and the words 6 of later tones are ignored
    sum_i, sum_q = edge_sums()
    words = np.array(refstore.pack_sums(sum_i, sum_q, 16), dtype=np.int64).reshape(TONES, 8)
    words[:, 2] ^= 0xA5A0
    words[:, 5] ^= 0x5A50
    words[1:, 6] = 3
    words[0, 6] |= 0xFFE0
    got_i, got_q, got_log2, _ = refstore.unpack_sums(words.reshape(-1))
    assert got_i.tolist() == sum_i.tolist()
    assert got_q.tolist() == sum_q.tolist()
    assert got_log2 == 16


def test_reference_at_n_16_through_calibration():
    # stored references and a measurement at n = 16, read back and calibrated
    rng = np.random.default_rng(22)
    sums = [(rng.integers(-LEGAL_SUM, LEGAL_SUM + 1, TONES),
             rng.integers(-LEGAL_SUM, LEGAL_SUM + 1, TONES)) for _ in range(4)]
    stored = []
    for sum_i, sum_q in sums[:3]:
        got_i, got_q, avg_log2, _ = refstore.unpack_sums(refstore.pack_sums(sum_i, sum_q, 16))
        stored.append(((got_i, got_q), avg_log2))
    result = calibration.calibrate(stored[0][0], stored[1][0], stored[2][0], sums[3],
                                   stored[0][1], stored[1][1], stored[2][1], 16, den_floor=0)
    expected = golden.calibrate(*sums, (16, 16, 16, 16), den_floor=0)
    assert result.gamma_re.tolist() == expected["gamma_re"]
    assert result.gamma_im.tolist() == expected["gamma_im"]


# ------------------------------------------------------------------
# Gamma and reflectogram records
# ------------------------------------------------------------------

def eighteen_bit_values(count, seed):
    rng = np.random.default_rng(seed)
    values = rng.integers(-(1 << 17), 1 << 17, count)
    values[:6] = [0, -1, 1, (1 << 17) - 1, -(1 << 17) + 1, -(1 << 17)]
    return values


def field_words(value):
    return [value & 0xFFFF, (value >> 16 & 0x3) | (0xFFFC if value < 0 else 0)]


def test_gamma_record_layout_and_round_trip():
    gamma_re = eighteen_bit_values(TONES, 1)
    gamma_im = eighteen_bit_values(TONES, 2)[::-1].copy()
    words = refstore.pack_gamma(gamma_re, gamma_im)
    expected = []
    for t in range(TONES):
        expected += field_words(int(gamma_re[t])) + field_words(int(gamma_im[t]))
    assert [int(w) for w in words] == expected
    got_re, got_im = refstore.unpack_gamma(words)
    assert got_re.tolist() == gamma_re.tolist() and got_im.tolist() == gamma_im.tolist()


def test_reflectogram_record_layout_and_round_trip():
    samples = eighteen_bit_values(2048, 3)
    words = refstore.pack_reflectogram(samples)
    expected = []
    for value in samples:
        expected += field_words(int(value))
    assert [int(w) for w in words] == expected
    assert refstore.unpack_reflectogram(words).tolist() == samples.tolist()


# ------------------------------------------------------------------
# Address map
# ------------------------------------------------------------------

def test_address_map():
    records = []
    for port in range(12):
        for standard in range(3):
            address = refstore.ref_address(port, standard)
            assert address == (3 * port + standard) * 8192
            records.append((address, 8192))
        assert refstore.meas_address(port) == 0x048000 + port * 8192
        assert refstore.gamma_address(port) == 0x060000 + port * 4096
        assert refstore.reflectogram_address(port) == 0x06C000 + port * 4096
        records += [(refstore.meas_address(port), 8192), (refstore.gamma_address(port), 4096),
                    (refstore.reflectogram_address(port), 4096)]

    # no overlap, and all inside 256 Mbit of 16-bit words
    records.sort()
    for (first, size), (second, _) in zip(records, records[1:]):
        assert first + size <= second
    assert records[-1][0] + records[-1][1] <= (256 << 20) // 16
    assert refstore.STANDARD_NAMES == ("open", "short", "load")
