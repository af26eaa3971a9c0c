# ------------------------------------------------------------------
# test_vectors.py - short vector set and its file formats
# ------------------------------------------------------------------
import json
import re

import pytest

import golden
from model.selt import vectors

LANE_MASK = (1 << 3) | (1 << 5) | (1 << 7)

# file name pattern, field widths
FORMATS = [
    (r"lane_in_p\d\d\.hex", [16]),
    (r"lane_out_p\d\d\.hex", [10, 18, 18]),
    (r"avg_\w+_in\.hex", [10, 18, 18]),
    (r"lane_noise_in_s\d\.hex", [16]),
    (r"lane_noise_out_s\d\.hex", [10, 18, 18, 35]),
    (r"pwr_\w+_in\.hex", [10, 18, 18, 35]),
    (r"pwr_\w+_sum\.hex", [21, 51]),
    (r"eng_p\d\d_noise_in\.hex", [16]),
    (r"eng_p\d\d_noise_rec\.hex", [16]),
    (r"\w+_sum\.hex", [36, 36]),
    (r"eng_p\d\d_(open|short|load|line)_fir\.hex", [32]),
    (r"eng_p\d\d_(open|short|load|line)_echo\.hex", [16]),
    (r"eng_p\d\d_(open|short|load)_ref\.hex", [16]),
    (r"\w+_(open|short|load)\.hex", [16]),
    (r"\w+_meas\.hex", [36, 36]),
    (r"\w+_gamma\.hex", [16]),
    (r"\w+_mask\.hex", [1]),
    (r"\w+_detail\.hex", [7, 18, 18, 36, 36]),
    (r"\w+_threshold\.hex", [18]),
    (r"\w+_windowed\.hex", [18, 18]),
    (r"\w+_r\.hex", [16]),
    (r"\w+_events\.hex", [1, 18, 16]),
]


PARSED = {}


def widths_of(name):
    for pattern, widths in FORMATS:
        if re.fullmatch(pattern, name):
            return widths
    raise AssertionError("no documented format for " + name)


def read(folder, name, signed=True):
    """Fields of every line of a vector file, checked against its format."""
    key = (str(folder), name, signed)
    if key not in PARSED:
        PARSED[key] = parse(folder, name, signed)
    return [list(column) for column in PARSED[key]]


def parse(folder, name, signed):
    widths = widths_of(name)
    comments, data = golden.read_hex(folder / name)
    with open(folder / name) as handle:
        assert handle.readline().startswith("//")
    assert len(comments) == 1
    digits = (sum(widths) + 3) // 4
    columns = [[] for _ in widths]
    for line in data:
        assert len(line) == digits and re.fullmatch("[0-9a-f]+", line), (name, line)
        word = int(line, 16)
        assert word < 1 << sum(widths)
        for column, (value, width) in enumerate(zip(golden.fields(word, widths), widths)):
            columns[column].append(golden.signed(value, width) if signed else value)
    return columns


def words(folder, name):
    return read(folder, name, signed=False)[0]


def sum_record(record):
    """Section 9.1 record to (I, Q, avg_log2, L)."""
    tones = [record[8 * t:8 * t + 8] for t in range(1024)]
    for tone in tones:
        for word in (tone[2], tone[5]):
            assert word >> 4 in (0, 0xFFF) and (word >> 4 == 0xFFF) == bool(word >> 3 & 1)
        assert tone[6] == tones[0][6] and tone[7] == tones[0][7]
        assert tone[7] >> 1 == 0
    sums_i = [golden.signed(t[0] | t[1] << 16 | (t[2] & 0xF) << 32, 36) for t in tones]
    sums_q = [golden.signed(t[3] | t[4] << 16 | (t[5] & 0xF) << 32, 36) for t in tones]
    return sums_i, sums_q, tones[0][6] & 0x1F, tones[0][6] >> 5


def eighteen_bit_record(record, per_item):
    values = []
    for base in range(0, len(record), 2):
        low, high = record[base], record[base + 1]
        assert high >> 2 in (0, 0x3FFF) and (high >> 2 == 0x3FFF) == bool(high >> 1 & 1)
        values.append(golden.signed(low | (high & 3) << 16, 18))
    return [values[i::per_item] for i in range(per_item)] if per_item > 1 else values


def padded_events(found):
    found = list(found) + [(0, 0, 0)] * (8 - len(found))
    return [[e[2] for e in found], [e[1] for e in found], [e[0] for e in found]]


@pytest.fixture(scope="module")
def folder(tmp_path_factory):
    out = tmp_path_factory.mktemp("vectors") / "short"
    vectors.main(["--out", str(out), "--short"])
    return out


@pytest.fixture(scope="module")
def manifest(folder):
    return json.loads((folder / "manifest.json").read_text())


def listed_files(entry):
    if isinstance(entry, dict):
        return [name for value in entry.values() for name in listed_files(value)]
    if isinstance(entry, list):
        return [name for value in entry for name in listed_files(value)]
    return [entry] if isinstance(entry, str) and entry.endswith(".hex") else []


# ------------------------------------------------------------------
# Files and formats
# ------------------------------------------------------------------

def test_every_file_listed_and_parsed(folder, manifest):
    present = {path.name for path in folder.iterdir() if path.name != "manifest.json"}
    listed = set(listed_files(manifest["cases"]))
    assert present == listed
    assert set(manifest["cases"]) == {"lane", "averager", "calibration", "reflectogram", "engine"}
    for name in sorted(present):
        read(folder, name)


def test_line_counts(folder, manifest):
    cases = manifest["cases"]
    symbols = cases["lane"]["symbols"]
    for files in cases["lane"]["files"].values():
        assert len(words(folder, files["input"])) == 2048 * symbols
        assert len(words(folder, files["output"])) == 1024 * symbols
    for entry in cases["averager"].values():
        count = entry["settle"] + (1 << entry["avg_log2"]) + 1
        assert len(words(folder, entry["input"])) == 1024 * count
        assert len(words(folder, entry["sums"])) == 1024
    counts = {"_open.hex": 8192, "_short.hex": 8192, "_load.hex": 8192, "_ref.hex": 8192,
              "_meas.hex": 1024, "_gamma.hex": 4096, "_mask.hex": 1024, "_detail.hex": 1024,
              "_threshold.hex": 64, "_windowed.hex": 1024, "_r.hex": 4096, "_events.hex": 8,
              "_echo.hex": 2048}
    for name in listed_files(cases):
        for suffix, count in counts.items():
            if name.endswith(suffix):
                assert len(words(folder, name)) == count, name


# ------------------------------------------------------------------
# Contents against the reference
# ------------------------------------------------------------------

def test_lane_case(folder, manifest):
    files = manifest["cases"]["lane"]["files"]
    ports = sorted(files, key=int)
    for port in ports:
        samples = read(folder, files[port]["input"])[0]
        assert all(-8191 <= s <= 8191 for s in samples)
        tone, lane_i, lane_q = read(folder, files[port]["output"])
        tone = [t & 0x3FF for t in tone]
        assert tone[:1024] == [golden.bitrev(p, 11) for p in range(0, 2048, 2)]

        # the last symbol of the last port is a constant full scale
        symbol = len(samples) // 2048 - 1
        block = samples[2048 * symbol:2048 * (symbol + 1)]
        want_re, want_im, overflow = golden.transform(block, [0] * 2048, LANE_MASK)
        lines = slice(1024 * symbol, 1024 * (symbol + 1))
        assert lane_i[lines] == want_re[0::2] and lane_q[lines] == want_im[0::2]
        if port == ports[-1]:
            assert len(set(block)) == 1 and overflow
        assert files[port]["overflow"] == (port == ports[-1])


def test_averager_case(folder, manifest):
    for entry in manifest["cases"]["averager"].values():
        if entry.get("mode") == "power":
            continue
        tone, lane_i, lane_q = read(folder, entry["input"])
        tone = [t & 0x3FF for t in tone]
        settle, count = entry["settle"], 1 << entry["avg_log2"]
        expected_i, expected_q = [0] * 1024, [0] * 1024
        for symbol in range(settle, settle + count):
            for line in range(1024 * symbol, 1024 * (symbol + 1)):
                expected_i[tone[line]] += lane_i[line]
                expected_q[tone[line]] += lane_q[line]
        assert read(folder, entry["sums"]) == [expected_i, expected_q]
        assert entry["overflow"] is False


def test_averager_power_entries(folder, manifest):
    entries = [entry for entry in manifest["cases"]["averager"].values()
               if entry.get("mode") == "power"]
    assert {entry["power_w"] for entry in entries} == {51, 40}
    saturated = []
    for entry in entries:
        tone, lane_i, lane_q, power = read(folder, entry["input"], signed=True)
        power = [value & ((1 << 35) - 1) for value in power]
        tone = [t & 0x3FF for t in tone]
        assert power == [i * i + q * q for i, q in zip(lane_i, lane_q)]
        settle, count = entry["settle"], 1 << entry["avg_log2"]
        limit = (1 << entry["power_w"]) - 1
        totals, overflow = [0] * 1024, False
        for symbol in range(settle, settle + count):
            for line in range(1024 * symbol, 1024 * (symbol + 1)):
                totals[tone[line]] += power[line]
                overflow |= totals[tone[line]] > limit
        upper, sums = read(folder, entry["sums"], signed=False)
        assert upper == [0] * 1024
        assert sums == [min(total, limit) for total in totals]
        assert entry["overflow"] == overflow
        saturated.append(overflow)
    assert True in saturated and False in saturated


def test_calibration_case(folder, manifest):
    cases = manifest["cases"]["calibration"]
    for name, entry in cases.items():
        references = [sum_record(words(folder, entry[standard]))
                      for standard in ("open", "short", "load")]
        meas = read(folder, entry["meas"])
        assert [reference[3] for reference in references] == [entry["round_trip"]] * 3
        logs = tuple(reference[2] for reference in references) + (entry["meas_log2"],)
        expected = golden.calibrate(*[(r[0], r[1]) for r in references], meas, logs,
                                    entry["den_floor"], entry["gamma_frac"])
        gamma_re, gamma_im = eighteen_bit_record(words(folder, entry["gamma"]), 2)
        assert gamma_re == expected["gamma_re"] and gamma_im == expected["gamma_im"]
        assert words(folder, entry["mask"]) == expected["mask"]
        detail = read(folder, entry["detail"])
        detail[0] = [k & 0x7F for k in detail[0]]
        assert list(zip(*detail)) == expected["details"]
        assert entry["mask_count"] == expected["mask_count"]
        assert entry["overflow"] == expected["overflow"]

    # coverage named for the case
    line_logs = [sum_record(words(folder, cases["cal_line"][s]))[2] for s in ("open", "short", "load")]
    assert len(set(line_logs + [cases["cal_line"]["meas_log2"]])) > 1
    assert cases["cal_floor"]["mask_count"] > 100
    random_detail = list(zip(*read(folder, cases["cal_random"]["detail"])))
    assert any(abs(d[3]) == (1 << 35) - 1 or abs(d[4]) == (1 << 35) - 1 for d in random_detail)
    gamma_re, gamma_im = eighteen_bit_record(words(folder, cases["cal_random"]["gamma"]), 2)
    assert any(abs(value) == (1 << 17) - 1 for value in gamma_re + gamma_im)
    assert cases["cal_random"]["mask_count"] > 0


def test_reflectogram_case(folder, manifest):
    cases = manifest["cases"]["reflectogram"]
    for name, entry in cases.items():
        gamma_re, gamma_im = eighteen_bit_record(words(folder, entry["gamma"]), 2)
        thresholds = words(folder, entry["thresholds"])
        window_re, window_im, _ = golden.windowed(gamma_re, gamma_im)
        assert read(folder, entry["windowed"]) == [window_re, window_im]
        r, overflow = golden.reflectogram(gamma_re, gamma_im)
        assert eighteen_bit_record(words(folder, entry["r"]), 1) == r
        assert entry["overflow"] == overflow
        found, count = golden.search(r, thresholds, entry["search_start"], entry["search_stop"])
        assert read(folder, entry["events"], signed=False)[0::2] == padded_events(found)[0::2]
        assert read(folder, entry["events"])[1] == padded_events(found)[1]
        assert entry["event_count"] == count
    assert cases["refl_noise"]["event_count"] == 255
    assert cases["refl_full"]["overflow"] is True


@pytest.mark.parametrize("port", ["0", "11"])
def test_engine_case(folder, manifest, port):
    entry = manifest["cases"]["engine"]
    files = entry["ports"][port]
    assert sorted(entry["ports"], key=int) == [str(p) for p in range(12)]
    symbol = golden.symbol()
    sums = {}
    for name in ("open", "short", "load", "line"):
        taps = read(folder, files[name + "_fir"])[0]
        period = []
        for i in range(2048):
            total = sum(h * symbol[(i - j) % 2048] for j, h in enumerate(taps) if h)
            period.append(golden.saturate(golden.round_shift(total, entry["fir_shift"]), 14)[0])
        assert read(folder, files[name + "_echo"])[0] == period

        # every kept window is the echo period, so the sum is 2^n lane outputs
        re, im, _ = golden.transform(period, [0] * 2048, LANE_MASK)
        scale = 1 << entry["avg_log2"]
        sums[name] = ([scale * v for v in golden.natural(re)[:1024]],
                      [scale * v for v in golden.natural(im)[:1024]])
        if name != "line":
            record = sum_record(words(folder, files[name + "_ref"]))
            assert record == (sums[name][0], sums[name][1], entry["avg_log2"],
                              entry["round_trip"])

    logs = (entry["avg_log2"],) * 4
    expected = golden.calibrate(sums["open"], sums["short"], sums["load"], sums["line"], logs,
                                entry["den_floor"], entry["gamma_frac"])
    gamma_re, gamma_im = eighteen_bit_record(words(folder, files["gamma"]), 2)
    assert gamma_re == expected["gamma_re"] and gamma_im == expected["gamma_im"]
    r, _ = golden.reflectogram(gamma_re, gamma_im)
    assert eighteen_bit_record(words(folder, files["r"]), 1) == r
    thresholds = words(folder, entry["thresholds"])
    found, count = golden.search(r, thresholds, entry["search_start"], entry["search_stop"])
    events = read(folder, files["events"], signed=False)
    assert [events[0], events[2]] == padded_events(found)[0::2]
    assert files["event_count"] == count and files["mask_count"] == expected["mask_count"]


# ------------------------------------------------------------------
# Read-back check
# ------------------------------------------------------------------

def test_verify_passes_and_catches_a_changed_file(tmp_path):
    out = tmp_path / "calibration"
    vectors.main(["--out", str(out), "--short", "--case", "calibration", "--seed", "3"])
    assert vectors.verify(out) == []

    path = out / "cal_line_gamma.hex"
    lines = path.read_text().splitlines()
    lines[50] = format(int(lines[50], 16) ^ 1, "04x")
    path.write_text("\n".join(lines) + "\n")
    assert vectors.verify(out)


def test_verify_catches_a_reference_at_another_round_trip(tmp_path):
    out = tmp_path / "calibration"
    vectors.main(["--out", str(out), "--short", "--case", "calibration", "--seed", "3"])
    path = out / "cal_line_short.hex"
    lines = path.read_text().splitlines()
    for tone in range(1024):
        line = 1 + 8 * tone + 6
        lines[line] = format(int(lines[line], 16) + (1 << 5), "04x")
    path.write_text("\n".join(lines) + "\n")
    assert vectors.verify(out) == ["cal_line round trip"]
