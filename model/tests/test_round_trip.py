# ------------------------------------------------------------------
# test_round_trip.py - calibration refused on a round-trip mismatch
# ------------------------------------------------------------------
import numpy as np
import pytest

import golden
from model.selt import calibration, capture, engine, events, refstore, vectors
from model.selt.tables import N_FFT, load_symbol

PORT = 4
ROUND_TRIP = 37
RESET_ROUND_TRIP = 0
AVG_LOG2 = 1
SETTLE = 1
NAMES = ("open", "short", "load", "line")
RECORD_WORDS = 8192


@pytest.fixture(scope="module")
def echoes():
    found, _, _ = vectors.port_echoes(PORT, load_symbol())
    return found


def stream(echo, true_round_trip):
    count = true_round_trip + 2 * (SETTLE + (1 << AVG_LOG2) + 1) * N_FFT
    return capture.receive_stream(echo, true_round_trip, count)


def make_engine(round_trip=ROUND_TRIP):
    settings = engine.Settings(round_trip=round_trip, thresholds=events.thresholds_flat(400),
                               search_start=4, search_stop=2000)
    return engine.Engine(settings)


def store_references(model, echoes, round_trips=(ROUND_TRIP,) * 3):
    for standard, name in enumerate(NAMES[:3]):
        model.settings.round_trip = round_trips[standard]
        model.average_stream(PORT, stream(echoes[name], ROUND_TRIP), AVG_LOG2, SETTLE)
        model.store_ref(PORT, standard)


def measure(model, echoes, round_trip):
    model.settings.round_trip = round_trip
    model.average_stream(PORT, stream(echoes["line"], ROUND_TRIP), AVG_LOG2, SETTLE)
    model.store_meas(PORT)
    return model.calibrate(PORT)


def assert_refused(model, result):
    assert result.round_trip_error
    assert result.calibration is None and result.r is None
    assert result.events == [] and result.event_count == 0 and result.length_dm is None
    for address in (refstore.gamma_address(PORT), refstore.reflectogram_address(PORT)):
        with pytest.raises(KeyError):
            model.memory.read(address, 1)


# ------------------------------------------------------------------
# Records
# ------------------------------------------------------------------

def test_stores_write_the_current_round_trip(echoes):
    model = make_engine()
    store_references(model, echoes, (ROUND_TRIP, 5, 2047))
    measure(model, echoes, 1000)
    stored = [refstore.unpack_round_trip(model.memory.read(refstore.ref_address(PORT, s),
                                                           RECORD_WORDS)) for s in range(3)]
    meas = model.memory.read(refstore.meas_address(PORT), RECORD_WORDS)
    assert stored == [ROUND_TRIP, 5, 2047]
    assert refstore.unpack_round_trip(meas) == 1000
    assert {int(w) for w in meas[6::8]} == {1000 << 5 | AVG_LOG2}


# ------------------------------------------------------------------
# Mismatch rule
# ------------------------------------------------------------------

def test_core_reset_after_the_references_is_refused(echoes):
    # references at L = 37, then the links fall back to the reset value
    model = make_engine()
    store_references(model, echoes)
    assert_refused(model, measure(model, echoes, RESET_ROUND_TRIP))


@pytest.mark.parametrize("standard", [0, 1, 2])
def test_any_one_reference_at_another_round_trip_is_refused(echoes, standard):
    round_trips = [ROUND_TRIP] * 3
    round_trips[standard] = ROUND_TRIP + 1
    model = make_engine()
    store_references(model, echoes, round_trips)
    assert_refused(model, measure(model, echoes, ROUND_TRIP))


def test_refused_calibration_keeps_the_previous_records(echoes):
    model = make_engine()
    store_references(model, echoes)
    first = measure(model, echoes, ROUND_TRIP)
    assert not first.round_trip_error
    gamma = model.memory.read(refstore.gamma_address(PORT), 4096)
    r = model.memory.read(refstore.reflectogram_address(PORT), 4096)

    refused = measure(model, echoes, RESET_ROUND_TRIP)
    assert refused.round_trip_error and not refused.same_as(first)
    assert model.memory.read(refstore.gamma_address(PORT), 4096).tolist() == gamma.tolist()
    assert model.memory.read(refstore.reflectogram_address(PORT), 4096).tolist() == r.tolist()


def test_matching_round_trip_calibrates_as_before(echoes):
    model = make_engine()
    store_references(model, echoes)
    result = measure(model, echoes, ROUND_TRIP)
    assert not result.round_trip_error
    sums = []
    for standard in range(3):
        words = model.memory.read(refstore.ref_address(PORT, standard), RECORD_WORDS)
        sum_i, sum_q, _, _ = refstore.unpack_sums(words, check=True)
        sums.append((sum_i.tolist(), sum_q.tolist()))
    (meas_i, meas_q), _, _ = model.sums[PORT]
    sums.append((list(meas_i), list(meas_q)))
    expected = golden.calibrate(*sums, (AVG_LOG2,) * 4)
    assert result.calibration.gamma_re.tolist() == expected["gamma_re"]
    assert result.calibration.gamma_im.tolist() == expected["gamma_im"]


def test_calibration_refuses_a_mismatch():
    rng = np.random.default_rng(5)
    sums = [(rng.integers(-1 << 20, 1 << 20, 1024), rng.integers(-1 << 20, 1 << 20, 1024))
            for _ in range(4)]
    for round_trips in ((37, 37, 37, 0), (37, 36, 37, 37), (2047, 2047, 1023, 2047)):
        with pytest.raises(calibration.RoundTripMismatch):
            calibration.calibrate(*sums, 4, 4, 4, 4, round_trips=round_trips)
    same = calibration.calibrate(*sums, 4, 4, 4, 4, round_trips=(2047,) * 4)
    plain = calibration.calibrate(*sums, 4, 4, 4, 4)
    assert same.gamma_re.tolist() == plain.gamma_re.tolist()
    assert same.gamma_im.tolist() == plain.gamma_im.tolist()
