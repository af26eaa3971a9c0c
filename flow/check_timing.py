#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_timing.py - routed timing against every clock target
# ------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

# Global clock skew is not in the report, so a hold endpoint must keep this
# much minimum arrival time (assumed figure, ECP5 primary clock network).
HOLD_MARGIN_NS = 0.30
HOLD_PORTS = {"DI", "M", "M0", "M1", "CE", "LSR"}

EXPECTED_CLOCKS = ["core_clk", "mem_clk", "rgmii_rxc", "phy_clk125"]
FRONT_END_CLOCKS = 3

LOG_FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def clock_name(net):
    return net.replace("$glbnet$", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="directory holding report.json and pnr.log")
    args = parser.parse_args()

    log_path = os.path.join(args.run, "pnr.log")
    report_path = os.path.join(args.run, "report.json")
    errors = []

    # setup, from the log (last report is after routing)
    if not os.path.exists(log_path):
        sys.exit(f"check_timing: {log_path} missing")
    log_fmax = {}
    for line in open(log_path):
        m = LOG_FMAX.search(line)
        if m:
            log_fmax[clock_name(m.group(1))] = (float(m.group(2)), m.group(3), float(m.group(4)))
    if not log_fmax:
        errors.append("no 'Max frequency' lines in the log")

    if not os.path.exists(report_path):
        errors.append(f"{report_path} missing (nextpnr did not finish)")
        report = {}
    else:
        report = json.load(open(report_path))

    fmax = {clock_name(k): v for k, v in report.get("fmax", {}).items()}
    if report and not fmax:
        errors.append("report has no fmax section")

    # nextpnr's own verdict counts too, because the report rounds the
    # achieved frequency and a path can fail at equal figures
    print(f"{'clock':40s} {'target MHz':>10s} {'achieved MHz':>12s}  result")
    for clock in sorted(set(fmax) | set(log_fmax)):
        if clock in fmax:
            target, achieved = fmax[clock]["constraint"], fmax[clock]["achieved"]
        else:
            achieved, _, target = log_fmax[clock]
        verdict = log_fmax.get(clock, (None, "missing", None))[1]
        ok = achieved >= target and verdict == "PASS"
        print(f"{clock:40s} {target:10.3f} {achieved:12.3f}  {'PASS' if ok else 'FAIL'}")
        if not ok:
            errors.append(f"{clock}: {achieved:.2f} MHz against {target:.2f} MHz, nextpnr {verdict}")

    for wanted in EXPECTED_CLOCKS:
        if not any(wanted in clock for clock in fmax or log_fmax):
            errors.append(f"clock {wanted} not in the report")
    front_end = [c for c in (fmax or log_fmax) if "sclk" in c]
    if len(front_end) < FRONT_END_CLOCKS:
        errors.append(f"{len(front_end)} front-end sclk clocks in the report, {FRONT_END_CLOCKS} expected")

    # crossings: the worst path of each domain pair stays within one period
    # of the faster clock, so synchronizers and gray pointers see bounded skew
    period = {clock: 1000.0 / v["constraint"] for clock, v in fmax.items()}
    for path in report.get("critical_paths", []):
        source, sink = path["from"], path["to"]
        if source == sink or "<async>" in (source, sink):
            continue
        launch = clock_name(source.split()[-1])
        capture = clock_name(sink.split()[-1])
        delay = sum(step["delay"] for step in path["path"])
        bound = min(period.get(launch, 1e9), period.get(capture, 1e9))
        ok = delay <= bound
        print(f"crossing {launch} -> {capture}: {delay:.2f} ns, bound {bound:.2f} ns  {'PASS' if ok else 'FAIL'}")
        if not ok:
            errors.append(f"crossing {launch} -> {capture} {delay:.2f} ns over {bound:.2f} ns")

    # hold, from the minimum arrival times of the detailed report
    nets = report.get("detailed_net_timings")
    if report and nets is None:
        errors.append("report has no detailed_net_timings (run with --detailed-timing-report)")
    worst = None
    endpoints = 0
    for net in nets or []:
        for end in net.get("endpoints", []):
            if end.get("port") not in HOLD_PORTS or not str(end.get("event", "")).startswith("posedge"):
                continue
            endpoints += 1
            minimum = end["delay"][0]
            if worst is None or minimum < worst[0]:
                worst = (minimum, net["net"], end["cell"], end["port"])
            if minimum < HOLD_MARGIN_NS:
                errors.append(f"hold: {net['net']} -> {end['cell']}.{end['port']} {minimum:.3f} ns")
    if nets is not None:
        if not endpoints:
            errors.append("hold: no register endpoints found in the report")
        else:
            print(f"hold: {endpoints} register endpoints, worst minimum arrival "
                  f"{worst[0]:.3f} ns at {worst[2]}.{worst[3]}, margin {HOLD_MARGIN_NS} ns")

    for error in errors[:40]:
        print("check_timing:", error)
    if len(errors) > 40:
        print(f"check_timing: ... {len(errors) - 40} more")
    print(f"check_timing: {'FAIL' if errors else 'PASS'} ({len(errors)} errors)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
