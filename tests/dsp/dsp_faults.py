# ------------------------------------------------------------------
# dsp_faults.py - planted vector faults for the bench checks
# ------------------------------------------------------------------
import argparse
import shutil
import sys
from pathlib import Path

# file, line (0 is the first), field, new value or delta, bench, expected FAIL line
FAULTS = [
    ("averager_n0_expected.txt", 10, 0, "+1", "averager", "FAIL n0: sums bit for bit"),
    ("averager_n1_expected.txt", 1024, 0, "1", "averager", "FAIL n1: overflow flags"),
    ("averager_n3_stream.txt", None, None, "S 02 04", "averager",
     "FAIL n3: done after the stream"),
    ("averager_saturate_expected.txt", 1024, 1, "0", "averager", "FAIL saturate: overflow flags"),
    ("calibration_ref16.txt", 101, 8, "+1", "calibration", "ref16 tone 100: got"),
    ("calibration_mixed.txt", 1, 10, "0", "calibration", "mixed tone 0: got"),
    ("calibration_floor60.txt", 0, 0, "3b", "calibration", "calibration floor60: [1-9]"),
    ("calibration_random.txt", 7, 12, "0", "calibration", "random tone 6: got"),
    ("events_line.txt", 2113, 0, "+1", "event_search", "FAIL line: event count"),
    ("events_noise.txt", 2116, 1, "+1", "event_search", "FAIL noise: event 2"),
    ("events_edges.txt", 2114, 2, "+1", "event_search", "FAIL edges: event 0"),
    ("events_ripple.txt", 0, 2, "00", "event_search", "FAIL ripple"),
    ("events_window.txt", 2113, 1, "7", "event_search", "FAIL window: event count"),
    ("reflectogram_line.txt", 1124, 0, "+1", "reflectogram", "FAIL line: samples bit for bit"),
    ("reflectogram_noise.txt", 3072, 0, "1", "reflectogram", "FAIL noise: overflow flag"),
    ("reflectogram_extremes.txt", 3, 1, "+8000", "reflectogram",
     "FAIL extremes: samples bit for bit"),
    ("length_cases.txt", 180, 1, "+1", "loop_length", "FAIL case 1 "),
    ("postproc_sums.txt", 6, 0, "+1", "postproc", "FAIL open record"),
    ("postproc_memory.txt", 8193 * 4 + 20, 0, "+1", "postproc", "FAIL Gamma record"),
    ("postproc_memory.txt", 8193 * 4 + 4097 + 900, 0, "+1", "postproc",
     "FAIL reflectogram record"),
    ("postproc_results.txt", 17, 0, "+1", "postproc", "FAIL result words"),
    ("postproc_round_trip.txt", 20, 0, "00000000", "postproc",
     "FAIL calibration at the reset round trip result words"),
    ("postproc_round_trip.txt", 41 + 1 + 6, 0, "+20", "postproc",
     "FAIL short reference at another round trip record"),
]


def change(token, value):
    """Applies a delta in hexadecimal, keeping the token's digit count."""
    if value[0] in "+-":
        width = len(token)
        number = (int(token, 16) + int(value, 16)) % (1 << (4 * width))
        return format(number, "0{}x".format(width))
    return value


def plant(source, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    for name, line, field, value, _, _ in FAULTS:
        path = target / name
        lines = path.read_text().splitlines()
        if line is None:
            index = next(i for i, text in enumerate(lines) if text.startswith("S "))
            lines[index] = value
        else:
            fields = lines[line].split()
            fields[field] = change(fields[field], value)
            lines[line] = " ".join(fields)
        path.write_text("\n".join(lines) + "\n")


def check(logs):
    """Every planted fault must show its FAIL line in its bench's log."""
    import re
    missing = 0
    for name, line, _, value, bench, pattern in FAULTS:
        text = Path(logs[bench]).read_text()
        found = re.search(pattern, text) is not None
        print("{:<32} {:<14} {}".format(name, bench, "caught" if found else "MISSED"))
        missing += not found
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--check", nargs="*", metavar="BENCH=LOG")
    args = parser.parse_args()
    if args.check is None:
        plant(Path(args.source), Path(args.target))
        return 0
    logs = dict(item.split("=", 1) for item in args.check)
    missing = check(logs)
    print("{} planted faults, {} missed".format(len(FAULTS), missing))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
