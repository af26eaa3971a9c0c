#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_units.py - every unit of the top level is present
# ------------------------------------------------------------------
import re
import sys

top, sources = sys.argv[1], sys.argv[2:]

text = re.sub(r"//[^\n]*", "", open(top).read())
wanted = sorted(set(re.findall(r"^\s+(selt_\w+)\s+(?:#\s*\(|\w+\s*\()", text, re.M)))
if not wanted:
    sys.exit(f"check_units: no instances found in {top}")

defined = set()
for path in sources:
    defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))

missing = [name for name in wanted if name not in defined]
for name in wanted:
    print(f"check_units: {name:24s} {'MISSING' if name in missing else 'present'}")
if missing:
    sys.exit(f"check_units: {len(missing)} of {len(wanted)} units missing: {' '.join(missing)}")
