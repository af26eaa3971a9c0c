# ------------------------------------------------------------------
# test_noise_record.py - stored noise record and its refusal
# ------------------------------------------------------------------
import numpy as np
import pytest

from model.selt import capture, engine, noise, refstore

N = 2048
TONES = 1024
POWER_LIMIT = (1 << 51) - 1
LARGEST_SUM = (1 << 16) * 2 * ((1 << 17) - 1) ** 2
MEAS_BASE = 0x048000


def noise_words(power, avg_log2, round_trip, overflow, shift):
    """The eight words of one tone, field by field."""
    return [power & 0xFFFF, power >> 16 & 0xFFFF, power >> 32 & 0xFFFF, power >> 48 & 0x7,
            0, 0, round_trip << 5 | avg_log2, (1 if overflow else 0) | 2 | shift << 2]


def edge_sums():
    rng = np.random.default_rng(51)
    sums = rng.integers(0, 1 << 51, TONES, dtype=np.uint64)
    edges = [0, 1, 0xFFFF, 0x10000, (1 << 32) - 1, 1 << 32, (1 << 48) - 1, 1 << 48,
             POWER_LIMIT, LARGEST_SUM, 0x5555_5555_5555, 0x2_AAAA_AAAA_AAAA, 1 << 50]
    sums[:len(edges)] = edges
    sums[TONES - len(edges):] = edges[::-1]
    return sums


def as_ints(values):
    return [int(value) for value in np.asarray(values).reshape(-1)]


CASES = [(16, False, 0, 2), (0, True, 2047, 0), (7, False, 37, 3), (12, True, 1024, 1)]


# ------------------------------------------------------------------
# Layout and round trip
# ------------------------------------------------------------------

@pytest.mark.parametrize("avg_log2, overflow, round_trip, shift", CASES)
def test_noise_record_layout(avg_log2, overflow, round_trip, shift):
    sums = edge_sums()
    words = noise.pack_noise_record(sums, avg_log2, round_trip, overflow, shift)
    assert len(words) == 8192
    expected = []
    for t in range(TONES):
        expected += noise_words(int(sums[t]), avg_log2, round_trip, overflow, shift)
    assert as_ints(words) == expected


def test_spare_bits_zero_for_a_full_sum():
    sums = np.full(TONES, POWER_LIMIT, dtype=np.uint64)
    words = np.array(as_ints(noise.pack_noise_record(sums, 16, 2047, True, 3))).reshape(TONES, 8)
    assert set(words[:, 0]) == set(words[:, 1]) == set(words[:, 2]) == {0xFFFF}
    assert set(words[:, 3]) == {0x0007}
    assert set(words[:, 4]) == set(words[:, 5]) == {0}
    assert set(words[:, 6]) == {0xFFF0}
    assert set(words[:, 7]) == {0x000F}


@pytest.mark.parametrize("avg_log2, overflow, round_trip, shift", CASES)
def test_noise_record_round_trip(avg_log2, overflow, round_trip, shift):
    sums = edge_sums()
    words = noise.pack_noise_record(sums, avg_log2, round_trip, overflow, shift)
    record = noise.unpack_noise_record(words)
    assert as_ints(record["sums"]) == as_ints(sums)
    assert record["avg_log2"] == avg_log2
    assert record["round_trip"] == round_trip
    assert bool(record["overflow"]) == overflow
    assert record["shift"] == shift
    assert record["noise"] is True


# ------------------------------------------------------------------
# Noise mark
# ------------------------------------------------------------------

def sum_record(overflow):
    rng = np.random.default_rng(52)
    sum_i = rng.integers(-(1 << 33), 1 << 33, TONES)
    sum_q = rng.integers(-(1 << 33), 1 << 33, TONES)
    return np.asarray(refstore.pack_sums(sum_i, sum_q, 16, overflow, 99), dtype=np.int64)


def test_noise_mark_tells_the_records_apart():
    for shift in range(4):
        assert noise.is_noise_record(noise.pack_noise_record(edge_sums(), 9, 5, False, shift))
    assert not noise.is_noise_record(sum_record(False))
    assert not noise.is_noise_record(sum_record(True))


def test_noise_mark_read_from_tone_0():
    marked = sum_record(True)
    marked[7] |= 0x2
    assert noise.is_noise_record(marked)

    cleared = np.array(as_ints(noise.pack_noise_record(edge_sums(), 9, 5, True, 3)))
    cleared[7] &= ~0x2
    assert not noise.is_noise_record(cleared)


def test_sum_record_loader_refuses_a_noise_record():
    words = noise.pack_noise_record(edge_sums(), 16, 0, False, 2)
    with pytest.raises(refstore.NoiseReference):
        refstore.unpack_sums(words)


# ------------------------------------------------------------------
# Engine stores and calibration
# ------------------------------------------------------------------

def quiet_symbols(count, seed, sigma=40.0):
    rng = np.random.default_rng(seed)
    return np.rint(rng.normal(0.0, sigma, (count, N))).astype(np.int64)


def silicon_engine(round_trip):
    return engine.Engine(engine.Settings(mode=capture.SILICON, round_trip=round_trip))


@pytest.mark.parametrize("shift", [0, 2, 3])
def test_noise_run_stores_the_record_in_the_measurement_slot(shift):
    round_trip = 300
    symbols = {port: quiet_symbols(5, 60 + port) for port in (2, 9)}
    unit = silicon_engine(round_trip)
    streams = {port: engine.silicon_stream(symbols[port], round_trip) for port in symbols}
    unit.noise_run(streams, 2, settle=1, shift=shift)
    for port in symbols:
        words = unit.memory.read(MEAS_BASE + port * 8192, 8192)
        sums, overflow, _ = noise.noise_samples_to_sums(symbols[port], shift, 2, settle=1)
        assert as_ints(words) == as_ints(noise.pack_noise_record(sums, 2, round_trip, overflow,
                                                                 shift))
        assert as_ints(words)[7] & 0xE == 2 | shift << 2
        assert as_ints(words)[6] == round_trip << 5 | 2


def test_calibration_refuses_a_noise_reference():
    round_trip = 120
    unit = silicon_engine(round_trip)
    rng = np.random.default_rng(61)
    for standard in refstore.STANDARDS:
        sums = (rng.integers(-(1 << 30), 1 << 30, TONES), rng.integers(-(1 << 30), 1 << 30, TONES))
        unit.sums[4] = (sums, 16, False)
        unit.store_ref(4, standard)
    sums = (rng.integers(-(1 << 30), 1 << 30, TONES), rng.integers(-(1 << 30), 1 << 30, TONES))
    unit.sums[4] = (sums, 16, False)

    # the short standard's slot holds a noise record
    noise_record = noise.pack_noise_record(edge_sums(), 16, round_trip, False, 2)
    unit.memory.write(refstore.ref_address(4, refstore.SHORT), noise_record)
    result = unit.calibrate(4)
    assert result.noise_reference
    assert result.calibration is None
    assert 0x060000 + 4 * 4096 not in unit.memory.blocks
    assert 0x06C000 + 4 * 4096 not in unit.memory.blocks

    # a sum record in its place is calibrated
    unit.store_ref(4, refstore.SHORT)
    result = unit.calibrate(4)
    assert not result.noise_reference and result.calibration is not None
    assert 0x060000 + 4 * 4096 in unit.memory.blocks


def test_no_calibration_after_a_noise_run():
    unit = silicon_engine(0)
    rng = np.random.default_rng(62)
    for standard in refstore.STANDARDS:
        sums = (rng.integers(-(1 << 30), 1 << 30, TONES), rng.integers(-(1 << 30), 1 << 30, TONES))
        unit.sums[6] = (sums, 16, False)
        unit.store_ref(6, standard)
    unit.noise_run({6: engine.silicon_stream(quiet_symbols(2, 63), 0)}, 1)
    with pytest.raises(engine.NoiseRunSums):
        unit.calibrate(6)

    # an echo run on the port makes it calibrate again
    unit.average_symbols(6, quiet_symbols(2, 64, sigma=2000.0), 1)
    assert unit.calibrate(6).calibration is not None
