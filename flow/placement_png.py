#!/usr/bin/env python3
# ------------------------------------------------------------------
# placement_png.py - placement picture from a routed netlist
# ------------------------------------------------------------------
import json
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 4

# unit colours, first match wins
UNITS = [
    ("link",            r"^g_link",                    (230, 80, 60)),
    ("bridge",          r"^g_bridge",                  (250, 170, 40)),
    ("lane",            r"^g_lane",                    (60, 120, 230)),
    ("averager",        r"^g_averager",                (60, 190, 90)),
    ("post-processing", r"^postproc",                  (170, 80, 210)),
    ("memory",          r"^(memory|mem_|sdram)",       (120, 200, 220)),
    ("Ethernet",        r"^eth_host",                  (240, 120, 190)),
    ("control",         r"^(regfile|sequencer|player|clkrst|clock_monitor)", (140, 140, 40)),
]
OTHER = (150, 150, 150)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    netlist, output = sys.argv[1], sys.argv[2]
    design = json.load(open(netlist))
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))

    places = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not m:
            continue
        colour = OTHER
        for _, pattern, rgb in UNITS:
            if re.search(pattern, name):
                colour = rgb
                break
        places.append((int(m.group(1)), int(m.group(2)), colour))
    if not places:
        sys.exit("placement_png: no placed cells in the netlist")

    width = max(p[0] for p in places) + 1
    height = max(p[1] for p in places) + 1
    counts = {}
    for x, y, colour in places:
        counts.setdefault((x, y), []).append(colour)

    legend_height = 12 * len(UNITS) + 8
    image = np.full((height * SCALE + legend_height, width * SCALE, 3), 255, dtype=np.uint8)
    image[: height * SCALE] = 235
    for (x, y), colours in counts.items():
        rgb = np.mean(np.array(colours), axis=0).astype(np.uint8)
        image[y * SCALE:(y + 1) * SCALE - 1, x * SCALE:(x + 1) * SCALE - 1] = rgb

    # legend swatches, one row per unit in list order
    for i, (_, _, rgb) in enumerate(UNITS):
        top_row = height * SCALE + 4 + 12 * i
        image[top_row:top_row + 8, 4:40] = rgb

    write_png(output, image)
    print(f"placement_png: {len(places)} cells on {width} x {height} tiles -> {output}")
    for i, (unit, _, _) in enumerate(UNITS):
        print(f"placement_png: legend row {i}: {unit}")


if __name__ == "__main__":
    main()
