#!/usr/bin/env python3
# ------------------------------------------------------------------
# bench_summary.py - judge memory testbench logs
# ------------------------------------------------------------------
import re
import sys
from pathlib import Path

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed\s*$", re.M)

passed = 0
failed = 0
for name in sys.argv[1:]:
    path = Path(name)
    text = path.read_text(errors="replace") if path.exists() else ""
    counts = CLOSING.findall(text)
    # A run with a planted fault must fail at least one of its checks.
    planted = re.search(r"\.fault(\d+)\.log$", path.name)

    if not counts:
        verdict, ok = "no closing count line", False
    else:
        good, bad = (int(value) for value in counts[-1])
        if planted:
            ok = bad > 0
            verdict = f"planted fault caught by {bad} check(s)" if ok else "planted fault not caught"
        else:
            ok = bad == 0 and good > 0
            verdict = f"{good} checks passed, {bad} failed"

    print(f"{'PASS' if ok else 'FAIL'} {path.name:36s} {verdict}")
    passed += ok
    failed += not ok

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or not passed else 0)
