# ------------------------------------------------------------------
# engine.py - engine facade from samples to events
# ------------------------------------------------------------------
import importlib
from dataclasses import dataclass, field

import numpy as np

from . import averager, calibration, capture, events, noise, refstore
from .reflectogram import reflectogram
from .tables import N_FFT

PORTS = 12
SEARCH_START_DEFAULT = 1
SEARCH_STOP_DEFAULT = N_FFT - 2


class NoiseRunSums(ValueError):
    """The port's averager holds the power sums of a noise run."""


class Sdram:
    """Word-addressed memory holding only the blocks that were written."""

    def __init__(self):
        self.blocks = {}

    def write(self, address, words):
        self.blocks[address] = np.asarray(words, dtype=np.int64) & 0xFFFF

    def read(self, address, count):
        words = self.blocks.get(address)
        if words is None or len(words) < count:
            raise KeyError("no record of {} words at 0x{:06x}".format(count, address))
        return words[:count].copy()


@dataclass
class PortResult:
    port: int
    calibration: object
    r: np.ndarray
    windowed_re: np.ndarray
    windowed_im: np.ndarray
    reflectogram_overflow: bool
    events: list
    event_count: int
    length_dm: object = None
    round_trip_error: bool = False
    tap_ambiguous: bool = False
    noise_reference: bool = False

    def same_as(self, other):
        if self.noise_reference or other.noise_reference:
            return self.noise_reference == other.noise_reference
        if self.round_trip_error or other.round_trip_error:
            return self.round_trip_error == other.round_trip_error
        return (np.array_equal(self.calibration.gamma_re, other.calibration.gamma_re)
                and np.array_equal(self.calibration.gamma_im, other.calibration.gamma_im)
                and np.array_equal(self.calibration.mask, other.calibration.mask)
                and self.calibration.overflow == other.calibration.overflow
                and np.array_equal(self.r, other.r)
                and self.reflectogram_overflow == other.reflectogram_overflow
                and self.events == other.events
                and self.event_count == other.event_count
                and self.length_dm == other.length_dm
                and self.tap_ambiguous == other.tap_ambiguous)


@dataclass
class Settings:
    mode: str = capture.PROTOTYPE
    round_trip: int = 0
    den_floor: int = calibration.DEN_FLOOR_DEFAULT
    gamma_frac: int = calibration.GAMMA_FRAC
    window: object = None
    scale_mask: object = None
    thresholds: np.ndarray = field(default_factory=lambda: events.thresholds_flat(0))
    search_start: int = SEARCH_START_DEFAULT
    search_stop: int = SEARCH_STOP_DEFAULT
    length_settings: dict = field(default_factory=dict)
    noise_shift: int = noise.DEFAULT_SHIFT


@dataclass
class NoiseResult:
    port: int
    sums: np.ndarray
    avg_log2: int
    overflow: bool
    lane_overflow: bool
    shift: int
    record: list = None
    counted_lane_overflow: bool = False


class Engine:
    def __init__(self, settings=None):
        self.settings = settings or Settings()
        self.memory = Sdram()
        self.sums = {}
        self.power = {}
        self.lane_overflow = [False] * PORTS

    # averaging
    def average_symbols(self, port, symbols, avg_log2, settle=0):
        flags, lane_flags = {}, {}
        sums = averager.average_samples(symbols, avg_log2, settle, flags, lane_flags)
        self.sums[port] = (sums, avg_log2, bool(flags.get("overflow")))
        self.power.pop(port, None)
        self.lane_overflow[port] |= bool(lane_flags.get("overflow"))
        return sums

    def average_stream(self, port, stream, avg_log2, settle=0, first_counter=0):
        symbols, _ = capture.capture(stream, self.settings.round_trip, self.settings.mode,
                                     first_counter)
        return self.average_symbols(port, symbols, avg_log2, settle)

    # noise averaging, power sums in the same averager memory
    def noise_symbols(self, port, symbols, avg_log2, settle=0, shift=None):
        shift = self.settings.noise_shift if shift is None else shift
        sums, overflow, lane_overflow, counted = noise.power_run(symbols, shift, avg_log2, settle)
        self.power[port] = NoiseResult(port, sums, avg_log2, overflow, lane_overflow, shift,
                                       counted_lane_overflow=counted)
        self.sums.pop(port, None)
        self.lane_overflow[port] |= lane_overflow
        return self.power[port]

    def noise_stream(self, port, stream, avg_log2, settle=0, shift=None, first_counter=0):
        symbols, _ = capture.capture(stream, self.settings.round_trip, self.settings.mode,
                                     first_counter)
        return self.noise_symbols(port, symbols, avg_log2, settle, shift)

    # stores
    def _record(self, port):
        (sum_i, sum_q), avg_log2, overflow = self.sums[port]
        return refstore.pack_sums(sum_i, sum_q, avg_log2, overflow, self.settings.round_trip)

    def store_ref(self, port, standard):
        self.memory.write(refstore.ref_address(port, standard), self._record(port))

    def store_meas(self, port):
        self.memory.write(refstore.meas_address(port), self._record(port))

    def store_noise(self, port, shift=None):
        """STORE_NOISE: the port's power sums as a noise record in its measurement slot.

        The record's shift is `shift`, the NOISE_SHIFT setting that the
        post-processing unit sees, and by default the shift of the sums.
        """
        result = self.power[port]
        shift = result.shift if shift is None else shift
        result.record = noise.pack_noise_record(result.sums, result.avg_log2,
                                                self.settings.round_trip, result.overflow, shift,
                                                lane_overflow=result.counted_lane_overflow)
        self.memory.write(refstore.meas_address(port), result.record)
        return result.record

    def noise_run(self, streams, avg_log2, settle=0, shift=None, first_counter=0):
        """A noise run over {port: receive stream}: power averaging, then the stores.

        Returns {port: NoiseResult}. No calibration follows.
        """
        results = {}
        for port in sorted(streams):
            results[port] = self.noise_stream(port, streams[port], avg_log2, settle, shift,
                                              first_counter)
        for port in sorted(streams):
            self.store_noise(port)
        return results

    def load_ref(self, port, standard):
        words = self.memory.read(refstore.ref_address(port, standard),
                                 refstore.N_TONES * refstore.SUM_WORDS)
        return refstore.unpack_sums(words), refstore.unpack_round_trip(words)

    # calibration and reflectogram
    def calibrate(self, port):
        """Results of one port, or only a refusal flag with nothing written."""
        settings = self.settings
        if port in self.power:
            raise NoiseRunSums("port {} holds power sums; no calibration follows a noise run"
                               .format(port))
        try:
            stored = [self.load_ref(port, standard) for standard in refstore.STANDARDS]
        except refstore.NoiseReference:
            return PortResult(port, None, None, None, None, False, [], 0, None,
                              noise_reference=True)
        refs = [record for record, _ in stored]
        round_trips = [round_trip for _, round_trip in stored] + [settings.round_trip]
        (meas_i, meas_q), meas_log2, _ = self.sums[port]
        try:
            result = calibration.calibrate((refs[0][0], refs[0][1]), (refs[1][0], refs[1][1]),
                                           (refs[2][0], refs[2][1]), (meas_i, meas_q),
                                           refs[0][2], refs[1][2], refs[2][2], meas_log2,
                                           settings.den_floor, settings.gamma_frac,
                                           round_trips)
        except calibration.RoundTripMismatch:
            return PortResult(port, None, None, None, None, False, [], 0, None,
                              round_trip_error=True)
        self.memory.write(refstore.gamma_address(port),
                          refstore.pack_gamma(result.gamma_re, result.gamma_im))

        flags = {}
        r, windowed_re, windowed_im = reflectogram(result.gamma_re, result.gamma_im,
                                                   settings.window, settings.scale_mask, flags)
        self.memory.write(refstore.reflectogram_address(port), refstore.pack_reflectogram(r))

        found, count = events.search(r, settings.thresholds, settings.search_start,
                                     settings.search_stop)
        length_dm, ambiguous = loop_length(found, count, settings.length_settings)
        return PortResult(port, result, r, windowed_re, windowed_im,
                          bool(flags.get("overflow")), found, count, length_dm,
                          tap_ambiguous=ambiguous)


def loop_length(found, count, length_settings):
    """(length_dm, tap_ambiguous) from the loop-length rule, (None, False) without it."""
    name = __package__ + ".length"
    try:
        length = importlib.import_module(name)
    except ModuleNotFoundError as error:
        if error.name != name:
            raise
        return None, False
    return length.loop_result(found, count, **length_settings)


def run_port(engine, port, streams, avg_log2, settle=0, meas_log2=None):
    """Open, short, load and line streams of one port through the engine."""
    for standard, name in zip(refstore.STANDARDS, refstore.STANDARD_NAMES):
        engine.average_stream(port, streams[name], avg_log2, settle)
        engine.store_ref(port, standard)
    engine.average_stream(port, streams["line"],
                          avg_log2 if meas_log2 is None else meas_log2, settle)
    return engine.calibrate(port)


def silicon_stream(symbols, round_trip):
    """A stream whose every window, kept in silicon mode, is one of `symbols`."""
    symbols = np.asarray(symbols, dtype=np.int64).reshape(-1, N_FFT)
    return np.concatenate([np.zeros(round_trip, dtype=np.int64), symbols.reshape(-1)])


def compare_modes(streams, round_trip, avg_log2, settle=0, port=0, settings=None):
    """Runs prototype mode on `streams`, then silicon mode on its kept symbols.

    Returns (identical, prototype_result, silicon_result).
    """
    base = settings or Settings()
    prototype = Engine(Settings(**{**base.__dict__, "mode": capture.PROTOTYPE,
                                   "round_trip": round_trip}))
    silicon = Engine(Settings(**{**base.__dict__, "mode": capture.SILICON,
                                 "round_trip": round_trip}))
    kept_streams = {}
    for name, stream in streams.items():
        kept, _ = capture.capture(stream, round_trip, capture.PROTOTYPE)
        kept_streams[name] = silicon_stream(kept, round_trip)
    prototype_result = run_port(prototype, port, streams, avg_log2, settle)
    silicon_result = run_port(silicon, port, kept_streams, avg_log2, settle)
    return prototype_result.same_as(silicon_result), prototype_result, silicon_result
