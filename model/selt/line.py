# ------------------------------------------------------------------
# line.py - synthetic loops, front end and converters
# ------------------------------------------------------------------
import math
from dataclasses import dataclass, field

import numpy as np

from . import capture
from .tables import N_FFT, SAMPLE_W, load_symbol

SAMPLE_RATE = 35.328e6
TONE_SPACING = SAMPLE_RATE / N_FFT
N_TONES = N_FFT // 2
REFERENCE_OHMS = 100.0
LIGHT_SPEED = 299792458.0
MU0 = 4e-7 * math.pi

TAP_W = 24
SAMPLE_LIMIT = (1 << (SAMPLE_W - 1)) - 1


# ------------------------------------------------------------------
# Cable primary parameters
# ------------------------------------------------------------------

@dataclass(frozen=True)
class Cable:
    """Parameters of the parametric two-port cable model (BT0 form).

    The model form is the one of ETSI TR 101 830-2, Spectral management on
    metallic access networks, Part 2: Technical methods for performance
    evaluations, clause on cable models. The values below are the project's
    own for PE-insulated pairs. Rs0 follows from copper at the nominal
    conductor diameter, and eta_vf, q_l and q_h were set so that the 0.4 mm
    pair has a group delay of 5.4, 5.0 and 4.8 us/km at 200 kHz, 1 MHz and
    2 MHz.
    """
    name: str
    z0_inf: float
    eta_vf: float
    rs0: float
    q_l: float
    q_h: float
    q_x: float = 1.0
    q_y: float = 0.0
    q_c: float = 1.0
    phi: float = 0.0
    f_d: float = 1e6


CABLES = {
    "0.4": Cable("0.4", z0_inf=125.0, eta_vf=0.740, rs0=0.2744, q_l=3.0, q_h=0.30,
                 q_c=0.95, phi=0.03),
    "0.5": Cable("0.5", z0_inf=120.0, eta_vf=0.750, rs0=0.1756, q_l=3.0, q_h=0.30,
                 q_c=0.95, phi=0.03),
}


def series_impedance(cable, f):
    """Zs per metre at frequencies f (Hz)."""
    w = 2.0 * math.pi * np.asarray(f, dtype=float)
    inductance_inf = cable.z0_inf / (LIGHT_SPEED * cable.eta_vf)
    q_s = 1.0 / (cable.q_h ** 2 * cable.q_l)
    w_s = cable.q_h ** 2 * 4.0 * math.pi * cable.rs0 / MU0
    x = 1j * w / w_s
    root = np.sqrt(q_s ** 2 * cable.q_x ** 2
                   + 2.0 * x * (q_s ** 2 + x * cable.q_y) / (q_s ** 2 / cable.q_x + x * cable.q_y))
    return 1j * w * inductance_inf + cable.rs0 * (1.0 - q_s * cable.q_x + root)


def shunt_admittance(cable, f):
    """Yp per metre at frequencies f (Hz)."""
    w = 2.0 * math.pi * np.asarray(f, dtype=float)
    capacitance = 1.0 / (LIGHT_SPEED * cable.eta_vf * cable.z0_inf)
    w_d = 2.0 * math.pi * cable.f_d
    relaxed = (1.0 + 1j * w / w_d) ** (-2.0 * cable.phi / math.pi)
    return 1j * w * capacitance * ((1.0 - cable.q_c) * relaxed + cable.q_c)


def secondary(cable, f):
    """Characteristic impedance and propagation constant per metre."""
    zs = series_impedance(cable, f)
    yp = shunt_admittance(cable, f)
    return np.sqrt(zs / yp), np.sqrt(zs * yp)


def group_delay(cable, f, step=100.0):
    """Group delay in seconds per metre at frequencies f."""
    f = np.asarray(f, dtype=float)
    _, upper = secondary(cable, f + step)
    _, lower = secondary(cable, f - step)
    return (upper.imag - lower.imag) / (2.0 * math.pi * 2.0 * step)


# ------------------------------------------------------------------
# Loop topology
# ------------------------------------------------------------------

@dataclass(frozen=True)
class Section:
    gauge: str
    length: float


@dataclass(frozen=True)
class Tap:
    """A bridged tap: a stub in parallel at this point of the loop."""
    gauge: str
    length: float
    end: object = "open"


@dataclass(frozen=True)
class Loop:
    """Loop from the calibration plane outward, ending in `end`.

    end is "open", "short" or a resistance in ohms.
    """
    elements: tuple
    end: object = "open"
    label: str = ""

    @property
    def length(self):
        return sum(e.length for e in self.elements if isinstance(e, Section))

    def describe(self):
        if self.label:
            return self.label
        parts = []
        for element in self.elements:
            if isinstance(element, Section):
                parts.append("{:g}m/{}".format(element.length, element.gauge))
            else:
                parts.append("tap {:g}m/{} {}".format(element.length, element.gauge,
                                                     _end_name(element.end)))
        return " + ".join(parts) + " " + _end_name(self.end)


def _end_name(end):
    return end if isinstance(end, str) else "{:g} ohm".format(end)


def _section_abcd(gauge, length, f):
    z0, gamma = secondary(CABLES[gauge], f)
    gl = gamma * length
    cosh, sinh = np.cosh(gl), np.sinh(gl)
    return np.array([[cosh, z0 * sinh], [sinh / z0, cosh]])


def _shunt_abcd(admittance):
    ones = np.ones_like(admittance)
    return np.array([[ones, 0 * ones], [admittance, ones]])


def _chain(first, second):
    return np.einsum("ijf,jkf->ikf", first, second)


def _end_admittance(end, f):
    f = np.asarray(f, dtype=float)
    if end == "open":
        return np.zeros(f.shape, dtype=complex)
    if end == "short":
        return None
    return np.full(f.shape, 1.0 / float(end), dtype=complex)


def _input_admittance(abcd, end_admittance):
    """Y seen at the input of a two-port ending in end_admittance (None: short)."""
    a, b, c, d = abcd[0, 0], abcd[0, 1], abcd[1, 0], abcd[1, 1]
    if end_admittance is None:
        return d / b
    return (c + d * end_admittance) / (a + b * end_admittance)


def loop_abcd(loop, f):
    """ABCD matrix (2, 2, tones) of the loop's sections and taps in order."""
    f = np.asarray(f, dtype=float)
    total = _shunt_abcd(np.zeros(f.shape, dtype=complex))
    for element in loop.elements:
        if isinstance(element, Section):
            total = _chain(total, _section_abcd(element.gauge, element.length, f))
        else:
            stub = _section_abcd(element.gauge, element.length, f)
            total = _chain(total, _shunt_abcd(
                _input_admittance(stub, _end_admittance(element.end, f))))
    return total


def loop_reflection(loop, f, reference=REFERENCE_OHMS):
    """Reflection coefficient of the loop against the reference impedance."""
    y_in = _input_admittance(loop_abcd(loop, f), _end_admittance(loop.end, f))
    return (1.0 - reference * y_in) / (1.0 + reference * y_in)


STANDARD_GAMMA = {"open": 1.0, "short": -1.0, "load": 0.0}


# ------------------------------------------------------------------
# Front-end error box
# ------------------------------------------------------------------

@dataclass(frozen=True)
class FrontEnd:
    """Line driver, transformer, coupling capacitor, hybrid and receive filter.

    Values are referred to the line side. The hybrid replica does not match
    the line, so a direct near-end echo remains for every load.
    """
    back_match: float = 92.0
    winding: float = 3.0
    leakage: float = 0.25e-6
    magnetizing: float = 0.8e-3
    shunt_capacitance: float = 40e-12
    coupling: float = 220e-9
    replica_ratio: float = 0.45
    replica_corner: float = 30e6
    receive_corner: float = 22e6
    receive_highpass: float = 10e3
    delay_samples: float = 3.3
    gain: float = 1.5


def _series_abcd(impedance):
    ones = np.ones_like(impedance)
    return np.array([[ones, impedance], [0 * ones, ones]])


def error_terms(front_end, f):
    """(e00, e01, e11) per frequency for E = e00 + e01 G / (1 - e11 G)."""
    f = np.asarray(f, dtype=float)
    w = 2.0 * math.pi * f
    jw = 1j * np.where(w == 0.0, 1e-3, w)

    # Thevenin source at the calibration plane
    chain = _series_abcd(front_end.back_match + front_end.winding + jw * front_end.leakage)
    chain = _chain(chain, _shunt_abcd(1.0 / (jw * front_end.magnetizing)))
    chain = _chain(chain, _shunt_abcd(jw * front_end.shunt_capacitance))
    chain = _chain(chain, _series_abcd(1.0 / (jw * front_end.coupling)))
    thevenin = 1.0 / chain[0, 0]
    source = chain[0, 1] / chain[0, 0]
    e11 = (source - REFERENCE_OHMS) / (source + REFERENCE_OHMS)

    # hybrid replica and receive path
    replica = front_end.replica_ratio / (1.0 + 1j * f / front_end.replica_corner)
    s = 1j * f / front_end.receive_corner
    lowpass = 1.0 / (1.0 + math.sqrt(2.0) * s + s * s)
    highpass = (1j * f / front_end.receive_highpass) / (1.0 + 1j * f / front_end.receive_highpass)
    delay = np.exp(-2j * math.pi * f * front_end.delay_samples / SAMPLE_RATE)
    receive = front_end.gain * lowpass * highpass * delay

    e00 = receive * (thevenin * (1.0 - e11) / 2.0 - replica)
    e01 = receive * thevenin * (1.0 - e11 * e11) / 2.0
    return e00, e01, e11


def measured_echo(gamma, terms):
    e00, e01, e11 = terms
    return e00 + e01 * gamma / (1.0 - e11 * gamma)


# ------------------------------------------------------------------
# Echo configuration
# ------------------------------------------------------------------

@dataclass(frozen=True)
class EchoConfig:
    """What the port sees: a loop or a standard, the front end, clock offset.

    load is a Loop or one of "open", "short", "load". ppm is the converter
    clock offset, which scales every delay counted in samples by 1 + ppm.
    """
    load: object
    front_end: FrontEnd = field(default_factory=FrontEnd)
    ppm: float = 0.0

    def with_load(self, load):
        return EchoConfig(load, self.front_end, self.ppm)


def tone_frequencies(ppm=0.0):
    """Physical frequency of bins 0..1024 for a converter clock offset."""
    return np.arange(N_TONES + 1) * TONE_SPACING * (1.0 + ppm * 1e-6)


def reflection(config, f=None):
    """Gamma of the configured load at bins 0..1024 (or at f)."""
    f = tone_frequencies(config.ppm) if f is None else f
    if isinstance(config.load, str):
        return np.full(np.shape(f), STANDARD_GAMMA[config.load], dtype=complex)
    gamma = np.empty(np.shape(f), dtype=complex)
    nonzero = np.asarray(f) > 0
    gamma[nonzero] = loop_reflection(config.load, np.asarray(f)[nonzero])
    gamma[~nonzero] = 1.0 if config.load.end == "open" else -1.0
    return gamma


def echo_response(config):
    """Measured echo E per bin 0..1024, DC forced to zero."""
    f = tone_frequencies(config.ppm)
    response = measured_echo(reflection(config, f), error_terms(config.front_end, f))
    response[0] = 0.0
    response[N_TONES] = response[N_TONES].real
    return response


def impulse_response(config):
    """Real circular impulse response (2048 samples) of the echo path."""
    return np.fft.irfft(echo_response(config), N_FFT)


# ------------------------------------------------------------------
# Integer FIR and converter samples
# ------------------------------------------------------------------

def echo_fir(config):
    """Integer taps and shift whose circular convolution gives the echo.

    The shift is the largest that keeps every tap inside TAP_W bits.
    """
    h = impulse_response(config)
    limit = (1 << (TAP_W - 1)) - 1
    shift = int(math.floor(math.log2(limit / np.max(np.abs(h)))))
    taps = np.array([int(round(v)) for v in h * (1 << shift)], dtype=np.int64)
    return taps, shift


def echo_accumulator(symbol, taps):
    """Exact circular sums of the FIR before rounding, in int64.

    The sum needs at most 13 + 23 + 11 bits, so int64 is exact.
    """
    symbol = np.asarray(symbol, dtype=np.int64)
    index = (np.arange(N_FFT)[:, None] - np.arange(N_FFT)[None, :]) % N_FFT
    return symbol[index] @ np.asarray(taps, dtype=np.int64)


def quantize(accumulator, shift):
    """ADC step: round by `shift` bits and saturate to 14 bits."""
    rounded = (accumulator + (1 << (shift - 1))) >> shift
    return np.clip(rounded, -SAMPLE_LIMIT, SAMPLE_LIMIT)


def circular_echo(symbol, taps, shift):
    """Same result as capture.periodic_echo, computed in int64."""
    return quantize(echo_accumulator(symbol, taps), shift)


def echo_samples(config, symbol=None):
    """One noise-free period of ADC samples for the configuration."""
    symbol = load_symbol() if symbol is None else symbol
    taps, shift = echo_fir(config)
    return circular_echo(symbol, taps, shift)


class Converter:
    """Echo of one configuration at the ADC, with seeded Gaussian noise.

    Noise is added to the FIR sum before its rounding, so the ADC step
    sees echo plus noise as a real converter does. Rounding the echo first
    and adding whole-step noise afterwards would leave the rounding error
    identical in every symbol, and averaging would never remove it.
    With no noise the samples equal capture.periodic_echo exactly.
    """

    def __init__(self, config, noise_lsb=0.0, seed=0, symbol=None):
        symbol = load_symbol() if symbol is None else symbol
        self.taps, self.shift = echo_fir(config)
        self.accumulator = echo_accumulator(symbol, self.taps)
        self.noise_lsb = noise_lsb
        self.generator = np.random.default_rng(seed)

    def samples(self, count, phase=0):
        """`count` samples starting at echo index `phase` (mod 2048)."""
        index = (phase + np.arange(count)) % N_FFT
        accumulator = self.accumulator[index]
        if self.noise_lsb > 0.0:
            noise = self.generator.normal(0.0, self.noise_lsb * (1 << self.shift), count)
            accumulator = accumulator + np.rint(noise).astype(np.int64)
        return quantize(accumulator, self.shift)


def kept_symbols(config, count, noise_lsb=0.0, seed=0):
    """`count` kept windows (count, 2048) of echo plus noise, 14-bit."""
    converter = Converter(config, noise_lsb, seed)
    return converter.samples(count * N_FFT).reshape(count, N_FFT)


def stream_length(kept, round_trip, mode=capture.PROTOTYPE):
    """Samples from counter 0 needed for `kept` kept windows."""
    windows = kept if mode == capture.SILICON else 2 * kept - 1
    return round_trip + windows * N_FFT


def receive_stream(config, kept, round_trip=0, mode=capture.PROTOTYPE, noise_lsb=0.0, seed=0):
    """Receive stream from counter 0 holding exactly `kept` kept windows.

    The sample at counter c carries echo index (c - round_trip) mod 2048,
    as in capture.receive_stream.
    """
    converter = Converter(config, noise_lsb, seed)
    count = stream_length(kept, round_trip, mode)
    return converter.samples(count, phase=-round_trip)
