# ------------------------------------------------------------------
# line_check.py - self-check of line model and loop length
# ------------------------------------------------------------------
import argparse
import sys

import numpy as np

from model.selt import capture, events, length, line
from model.selt.tables import N_FFT, load_symbol

PLANTS = ("none", "fir-shift", "error-box", "table-slope", "rule")


def check(results, name, passed, detail=""):
    results.append((name, bool(passed)))
    print("{:<4} {:<52} {}".format("ok" if passed else "FAIL", name, detail))


def float_calibration(open_echo, short_echo, load_echo, measured):
    d = measured - load_echo
    a = open_echo - load_echo
    b = short_echo - load_echo
    return d * (a - b) / ((a + b) * d - 2.0 * a * b)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", choices=PLANTS, default="none",
                        help="corrupt one input to show that its check fails")
    plant = parser.parse_args().plant
    results = []
    symbol = load_symbol()
    loop = line.Loop((line.Section("0.5", 400.0), line.Tap("0.4", 60.0),
                      line.Section("0.4", 700.0)), "short")
    config = line.EchoConfig(loop, ppm=30.0)

    # integer echo against capture.periodic_echo
    for load in ("open", "short", "load", loop):
        taps, shift = line.echo_fir(config.with_load(load))
        if plant == "fir-shift":
            shift += 1
        fast = line.circular_echo(symbol, taps, shift)
        exact = capture.periodic_echo(symbol, *line.echo_fir(config.with_load(load)))
        name = load if isinstance(load, str) else "loop"
        check(results, "circular echo equals periodic_echo ({})".format(name),
              np.array_equal(fast, exact))

    # noise-free stream against the capture stream
    echo = line.echo_samples(config)
    stream = line.receive_stream(config, 3, 137, capture.PROTOTYPE)
    expected = capture.receive_stream(echo, 137, len(stream))
    check(results, "receive_stream equals capture.receive_stream", np.array_equal(stream, expected))
    kept, _ = capture.capture(stream, 137, capture.PROTOTYPE)
    check(results, "three kept windows, each the echo", kept.shape == (3, N_FFT)
          and all(np.array_equal(row, echo) for row in kept))

    # FIR spectrum against the echo model
    taps, shift = line.echo_fir(config)
    spectrum = np.fft.rfft(taps / float(1 << shift))
    model = line.echo_response(config)
    error = np.abs(spectrum - model).max()
    check(results, "FIR spectrum matches E per tone", error < 1e-4, "largest error {:.1e}".format(error))

    # error box removed by ideal open, short and load
    f = line.tone_frequencies(config.ppm)[1:]
    terms = line.error_terms(config.front_end, f)
    if plant == "error-box":
        terms = (terms[0], terms[1], -terms[2])
    gamma = line.loop_reflection(loop, f)
    recovered = float_calibration(line.measured_echo(1.0, terms), line.measured_echo(-1.0, terms),
                                  line.measured_echo(0.0, terms),
                                  line.measured_echo(gamma, line.error_terms(config.front_end, f)))
    error = np.abs(recovered - gamma).max()
    check(results, "O/S/L calibration recovers the loop Gamma", error < 1e-9,
          "largest error {:.1e}".format(error))

    # group delay of the 0.4 mm pair
    delays = line.group_delay(line.CABLES["0.4"], np.array([200e3, 1e6, 2e6])) * 1e9
    check(results, "0.4 mm group delay 5.4, 5.0, 4.8 us/km",
          np.all(np.abs(delays - np.array([5.4, 5.0, 4.8])) < 0.1),
          " ".join("{:.2f}".format(v) for v in delays))

    # length tables
    for gauge in sorted(line.CABLES):
        data = length.load_table(gauge)
        table = [tuple(row) for row in data["table"]]
        if plant == "table-slope":
            table = [(p, l, int(s * 1.03)) for p, l, s in table]
        try:
            length.check_table(table)
            valid = True
        except ValueError:
            valid = False
        worst = max(abs(length.position_to_length(p, table) - l) / max(0.02 * l, 50.0)
                    for p, l in data["points"])
        check(results, "{} mm table valid and within half the limit".format(gauge),
              valid and worst <= 0.5 and data["generated_by"] == "model/selt/length.py",
              "worst {:.2f} of the limit".format(worst))

    # loop-end choice on a tap-like event list
    thresholds = events.thresholds_flat(100)
    found = [events.Event(100, 1600, -330, 1), events.Event(130, 2080, 440, 0),
             events.Event(200, 3200, 440, 0), events.Event(220, 3520, 300, 0)]
    chosen = length.choose_event(found, thresholds)
    if plant == "rule":
        chosen = found[-1]
    check(results, "rule takes the last event at 3/4 of the strongest",
          chosen is not None and chosen.position == 3200)

    failed = [name for name, passed in results if not passed]
    print("{} passed, {} failed".format(len(results) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
