#!/usr/bin/env python3
# ------------------------------------------------------------------
# eth_mutants.py - planted host port bugs the bench must catch
# ------------------------------------------------------------------
import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# name, file, original text, planted text
MUTANTS = [
    ("repeat_runs_again", "selt_eth_engine.sv",
     "end else if (sequence_delta == 16'd0) begin", "end else if (1'b0) begin"),
    ("older_runs", "selt_eth_engine.sv",
     "end else if (!sequence_delta[15]) begin", "end else if (1'b1) begin"),
    ("udp_checksum_ignored", "selt_eth_engine.sv",
     "(udp_checksum == 16'h0000 || udp_folded[15:0] == 16'hFFFF)", "1'b1"),
    ("no_transmit_stall", "selt_eth_engine.sv",
     "if (!tx_start && !tx_busy) state <= FINISH;", "if (!tx_start) state <= FINISH;"),
    ("fcs_ignored", "selt_eth_mac_rx.sv",
     "crc == CRC_RESIDUE && long_enough", "long_enough"),
    ("address_filter_off", "selt_eth_mac_rx.sv",
     "(to_us || broadcast)", "1'b1"),
    ("register_error_dropped", "selt_eth_engine.sv",
     "item_status <= response_error ? ITEM_BUS_ERROR : ITEM_OK;", "item_status <= ITEM_OK;"),
    ("closed_port_runs", "selt_eth_engine.sv",
     "session_closed    <= !kept_valid && (!request_open || quiet);", "session_closed    <= 1'b0;"),
    ("open_bit_ignored", "selt_eth_engine.sv",
     "request_open    <= data[FLAG_OPEN_BIT];", "request_open    <= 1'b0;"),
    ("closed_reply_kept", "selt_eth_engine.sv",
     "if (!session_closed) begin", "if (1'b1) begin"),
    ("no_quiet_time", "selt_eth_engine.sv",
     "(!request_open || quiet)", "!request_open"),
    ("fresh_never_set", "selt_eth_engine.sv",
     "flags       <= kept_valid ? 8'h00 : FLAG_FRESH;", "flags       <= 8'h00;"),
    ("ip_header_length_ignored", "selt_eth_engine.sv",
     "match_45     <= ring_rd_data == 8'h45;", "match_45     <= ring_rd_data[7:4] == 4'h4;"),
    ("ip_version_ignored", "selt_eth_engine.sv",
     "match_45     <= ring_rd_data == 8'h45;", "match_45     <= ring_rd_data[3:0] == 4'h5;"),
    ("early_reply_never", "selt_eth_engine.sv",
     "&& !item_failed && !tx_early && frame_reach >= 12'(ROUND_CYCLES - FRAME_LEAD);", "&& 1'b0;"),
    ("starved_frame_sent", "selt_eth_mac_tx.sv",
     "starved     <= checking && feeding && index >= ready_index && index < payload_end;",
     "starved     <= 1'b0;"),
    ("failed_item_not_cut", "selt_eth_engine.sv",
     "assign tx_cut = tx_early & item_failed;", "assign tx_cut = 1'b0;"),
    ("notice_read_kept", "selt_eth_engine.sv",
     "end else if (!ahead_match) begin", "end else if (1'b0) begin"),
    # A read kept past its frame is discarded before any later item reads
    # the memory and when the next notice arrives, so leaving out the
    # discard at the end of a frame changes no reply; the row plants the
    # discard on a new notice instead.
    ("stale_notice_kept", "selt_eth_engine.sv",
     "end else if (notice_issue && notice_held && ahead_pending) begin", "end else if (1'b0) begin"),
]

LIBRARY = [
    "rtl/lib/generic/selt_ram_sdp.sv", "rtl/lib/generic/selt_ram_2clk.sv",
    "tests/eth/eth_ecp5_models.sv", "rtl/lib/selt_sync.sv", "rtl/lib/selt_reset_sync.sv",
    "rtl/lib/selt_fifo_async.sv",
]
BENCH = ["tests/eth/eth_mem_model.sv", "tests/eth/eth_reg_slave.sv", "tests/eth/eth_tb.sv"]


def run(build, name, file, original, planted):
    work = build / name
    source = work / "src"
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(ROOT / "rtl" / "eth", source)

    target = source / file
    text = target.read_text()
    if text.count(original) != 1:
        print(f"{name}: original text not found once in {file}")
        return False
    target.write_text(text.replace(original, planted))

    rtl = [str(source / "selt_eth_pkg.sv")] + sorted(
        str(p) for p in source.glob("*.sv") if p.name != "selt_eth_pkg.sv")
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", "1ns/1ps", "--top-module", "eth_tb", "-Mdir", str(work / "obj"), "-o", "eth_tb"]
        + [str(ROOT / f) for f in LIBRARY] + rtl + [str(ROOT / f) for f in BENCH],
        capture_output=True, text=True)
    if build.returncode != 0:
        print(f"{name}: bench does not build")
        return False

    result = subprocess.run([str(work / "obj" / "eth_tb")], capture_output=True, text=True, timeout=150)
    summary = [line for line in result.stdout.splitlines() if line.endswith("failed")]
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    caught = bool(failures)
    print(f"{name}: {summary[-1] if summary else 'no summary'}, {'caught' if caught else 'MISSED'}")
    for line in failures[:4]:
        print(f"    {line}")
    return caught


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "eth" / "mutants"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    chosen = [m for m in MUTANTS if not args.names or m[0] in args.names]
    caught = [run(pathlib.Path(args.build), *mutant) for mutant in chosen]
    print(f"{sum(caught)} passed, {len(caught) - sum(caught)} failed")
    return 0 if all(caught) else 1


if __name__ == "__main__":
    sys.exit(main())
