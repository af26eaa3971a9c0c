#!/usr/bin/env python3
# ------------------------------------------------------------------
# lint_cells.py - vendor black boxes lacking a simulation model
# ------------------------------------------------------------------
import re
import sys

cells, output, models = sys.argv[1], sys.argv[2], sys.argv[3:]

modelled = set()
for path in models:
    modelled.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))

text = open(cells).read()
blocks = re.findall(r"(?:\(\*[^)]*\*\)\s*)*module\s+(\w+).*?endmodule", text, re.S)
bodies = re.finditer(r"((?:\(\*[^)]*\*\)\s*)*module\s+(\w+).*?endmodule)", text, re.S)

kept = [m.group(1) for m in bodies if m.group(2) not in modelled]
with open(output, "w") as out:
    out.write("// ECP5 black boxes without a model in rtl/sim/ecp5, written by flow/lint_cells.py\n")
    out.write("/* verilator lint_off UNUSEDSIGNAL */\n/* verilator lint_off UNDRIVEN */\n")
    out.write("\n".join(kept) + "\n")
print(f"lint_cells: {len(kept)} black boxes, {len(modelled)} modules modelled")
