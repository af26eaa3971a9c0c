#!/usr/bin/env python3
# ------------------------------------------------------------------
# eth_early_plants.py - planted faults for the early reply bench
# ------------------------------------------------------------------
import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

LIBRARY = [
    "rtl/lib/generic/selt_ram_sdp.sv", "rtl/lib/generic/selt_ram_2clk.sv",
    "tests/eth/eth_ecp5_models.sv", "rtl/lib/selt_sync.sv", "rtl/lib/selt_reset_sync.sv",
    "rtl/lib/selt_fifo_async.sv",
]
BENCH = ["tests/eth/eth_reg_slave.sv", "tests/eth/eth_round_memory.sv", "tests/eth/eth_early_tb.sv"]

# bad inputs of the bench itself, each chosen by +plant
INPUTS = [
    "expected_byte", "no_hold", "no_abort", "unanswered", "round_over_budget", "aligned_host",
    "broadcast_as_unicast", "length_one", "low_address", "extra_request", "stalled_memory", "no_damage",
    "older_is_newer",
]

# copies of the RTL with one rule broken: name, file, original text, planted text
RULES = [
    ("early_reply_never", "selt_eth_engine.sv",
     "&& !item_failed && !tx_early && frame_reach >= 12'(ROUND_CYCLES - FRAME_LEAD);", "&& 1'b0;"),
    ("early_start_too_soon", "selt_eth_engine.sv",
     "frame_reach >= 12'(ROUND_CYCLES - FRAME_LEAD)", "frame_reach >= 12'(ROUND_CYCLES - FRAME_LEAD - 400)"),
    ("failed_item_ignored", "selt_eth_engine.sv",
     "&& !item_failed && !tx_early", "&& !tx_early"),
    ("failed_item_not_cut", "selt_eth_engine.sv",
     "assign tx_cut = tx_early & item_failed;", "assign tx_cut = 1'b0;"),
    ("starved_frame_sent", "selt_eth_mac_tx.sv",
     "starved     <= checking && feeding && index >= ready_index && index < payload_end;",
     "starved     <= 1'b0;"),
    ("spoiled_fcs_inverted", "selt_eth_mac_tx.sv",
     "tx_data <= spoiled ? crc[8*count[1:0] +: 8] : ~crc[8*count[1:0] +: 8];",
     "tx_data <= ~crc[8*count[1:0] +: 8];"),
    ("gap_short", "selt_eth_mac_tx.sv",
     "if (count == 4'd11) state <= IDLE;", "if (count == 4'd3) state <= IDLE;"),
    ("no_read_ahead", "selt_eth_engine.sv",
     "end else if (notice_issue && !ahead_pending) begin", "end else if (1'b0) begin"),
    ("mismatched_read_ahead_used", "selt_eth_engine.sv",
     "end else if (!ahead_match) begin", "end else if (1'b0) begin"),
    ("unused_read_ahead_kept", "selt_eth_engine.sv",
     "state <= state_t'(ahead_pending ? DISCARD : IDLE);", "state <= IDLE;"),
    ("empty_read_ahead", "selt_eth_engine.sv",
     "notice_ok    <= notice_length != 16'd0 && notice_length <= 16'(MAX_BLOCK_WORDS);",
     "notice_ok    <= notice_length <= 16'(MAX_BLOCK_WORDS);"),
    ("broadcast_announced", "selt_eth_mac_rx.sv",
     "looks_like_request <= to_us && rx_data == TYPE_IPV4[15:8];",
     "looks_like_request <= (to_us || broadcast) && rx_data == TYPE_IPV4[15:8];"),
]


def build(work, rtl_folder):
    (work / "obj").mkdir(parents=True, exist_ok=True)
    rtl = [str(rtl_folder / "selt_eth_pkg.sv")] + sorted(
        str(p) for p in rtl_folder.glob("*.sv") if p.name != "selt_eth_pkg.sv")
    result = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", "1ns/1ps", "--top-module", "eth_early_tb", "-Mdir", str(work / "obj"),
         "-o", "eth_early_tb"]
        + [str(ROOT / f) for f in LIBRARY] + rtl + [str(ROOT / f) for f in BENCH],
        capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr[-2000:])
    return result.returncode == 0


# check names of one run, split by outcome
def run(work, arguments):
    try:
        result = subprocess.run([str(work / "obj" / "eth_early_tb")] + arguments,
                                capture_output=True, text=True, timeout=120)
        lines = result.stdout.splitlines()
    except subprocess.TimeoutExpired:
        lines = ["FAIL: time-out of the run"]
    outcome = {"PASS": set(), "KNOWN": set(), "FAIL": set()}
    for line in lines:
        if line.startswith("PASS "):
            outcome["PASS"].add(line[5:])
        elif line.startswith("KNOWN "):
            outcome["KNOWN"].add(line.split(": ", 1)[1])
        elif line.startswith("FAIL ") and ": " in line:
            outcome["FAIL"].add(line.split(": ", 1)[1].split(", known fault ")[0])
    return outcome


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "eth" / "early-plants"))
    parser.add_argument("--known", default="")
    args = parser.parse_args()
    build_folder = pathlib.Path(args.build)
    known = [f"+known={args.known}"]
    status = 0

    # clean run
    clean = build_folder / "clean"
    shutil.rmtree(clean, ignore_errors=True)
    if not build(clean, ROOT / "rtl" / "eth"):
        print("clean: bench does not build")
        return 1
    outcome = run(clean, known)
    checks = outcome["PASS"] | outcome["KNOWN"]
    print(f"clean: {len(outcome['PASS'])} passed, {len(outcome['KNOWN'])} known, {len(outcome['FAIL'])} failed")
    if outcome["FAIL"]:
        return 1
    failed_by = {"RTL as it is": outcome["KNOWN"]}

    # bad inputs
    for plant in INPUTS:
        failures = run(clean, known + [f"+plant={plant}"])["FAIL"]
        failed_by[f"input {plant}"] = failures
        print(f"input {plant}: {len(failures)} checks failed{'' if failures else ', MISSED'}")
        for name in sorted(failures)[:3]:
            print(f"    {name}")
        status |= not failures

    # broken rules
    for name, file, original, planted in RULES:
        work = build_folder / name
        source = work / "src"
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(ROOT / "rtl" / "eth", source)
        target = source / file
        text = target.read_text()
        if text.count(original) != 1:
            print(f"rule {name}: original text not found once in {file}")
            status = 1
            continue
        target.write_text(text.replace(original, planted))
        if not build(work, source):
            print(f"rule {name}: bench does not build")
            status = 1
            continue
        failures = run(work, known)["FAIL"]
        failed_by[f"rule {name}"] = failures
        print(f"rule {name}: {len(failures)} checks failed{'' if failures else ', MISSED'}")
        for check in sorted(failures)[:3]:
            print(f"    {check}")
        status |= not failures
        shutil.rmtree(work / "obj", ignore_errors=True)

    # every check seen to fail once, named with the plant that failed the
    # fewest other checks
    caught = {}
    for plant, failures in sorted(failed_by.items(), key=lambda entry: len(entry[1]), reverse=True):
        for check in failures:
            caught[check] = f"{plant} ({len(failures)} failed)"
    print("check, narrowest plant that made it fail")
    for check in sorted(checks):
        print(f"    {check}: {caught.get(check, 'NEVER FAILED')}")
    never = checks - set(caught)
    print(f"{len(checks) - len(never)} of {len(checks)} checks seen to fail")
    return 1 if status or never else 0


if __name__ == "__main__":
    sys.exit(main())
