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
    ("trace",           r"^trace(\.|_tap)",            (140, 90, 50)),
]
OTHER = ("other", (150, 150, 150))

# ==================================================================
# Legend font
# ==================================================================
# 5 x 7 glyphs with two rows below the line for descenders, drawn at
# twice their size
GLYPHS = {
    " ": ".....|.....|.....|.....|.....|.....|.....",
    "-": ".....|.....|.....|.###.|.....|.....|.....",
    "E": "#####|#....|#....|####.|#....|#....|#####",
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "b": "#....|#....|#.##.|##..#|#...#|#...#|####.",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...",
    "g": ".....|.....|.####|#...#|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|#.##.|##..#|#...#|#...#|#...#",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "j": "...#.|.....|..##.|...#.|...#.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#",
    "n": ".....|.....|#.##.|##..#|#...#|#...#|#...#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "s": ".....|.....|.###.|#....|.###.|....#|####.",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
    "y": ".....|.....|#...#|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####",
}
GLYPH_SCALE = 2
ADVANCE = 6 * GLYPH_SCALE
TEXT_HEIGHT = 9 * GLYPH_SCALE


def glyph(character):
    if character not in GLYPHS:
        sys.exit(f"placement_png: no legend glyph for {character!r}")
    rows = [[cell == "#" for cell in row] for row in GLYPHS[character].split("|")]
    rows += [[False] * 5] * (9 - len(rows))
    return np.kron(np.array(rows), np.ones((GLYPH_SCALE, GLYPH_SCALE), dtype=bool))


def draw_text(image, top, left, text):
    for i, character in enumerate(text):
        mask = glyph(character)
        x = left + i * ADVANCE
        image[top:top + mask.shape[0], x:x + mask.shape[1]][mask] = 0


# ==================================================================
# PNG output
# ==================================================================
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

    # cells by tile and unit
    places = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not m:
            continue
        unit = next((entry for entry in UNITS if re.search(entry[1], name)), None)
        label, colour = (unit[0], unit[2]) if unit else OTHER
        places.append((int(m.group(1)), int(m.group(2)), label, colour))
    if not places:
        sys.exit("placement_png: no placed cells in the netlist")

    width = max(p[0] for p in places) + 1
    height = max(p[1] for p in places) + 1
    counts = {}
    for x, y, _, colour in places:
        counts.setdefault((x, y), []).append(colour)

    # units with placed cells, in list order, then the rest
    present = {p[2] for p in places}
    legend = [(name, rgb) for name, _, rgb in UNITS if name in present]
    if OTHER[0] in present:
        legend.append(OTHER)

    swatch = 7 * GLYPH_SCALE
    column_width = 8 + swatch + 6 + ADVANCE * max(len(name) for name, _ in legend)
    image_width = max(width * SCALE, column_width + 8)
    columns = (image_width - 8) // column_width
    rows = -(-len(legend) // columns)
    row_height = TEXT_HEIGHT + 4
    legend_height = rows * row_height + 10

    image = np.full((height * SCALE + legend_height, image_width, 3), 255, dtype=np.uint8)
    image[: height * SCALE, : width * SCALE] = 235
    for (x, y), colours in counts.items():
        rgb = np.mean(np.array(colours), axis=0).astype(np.uint8)
        image[y * SCALE:(y + 1) * SCALE - 1, x * SCALE:(x + 1) * SCALE - 1] = rgb

    # legend, filled column by column in list order
    for i, (name, rgb) in enumerate(legend):
        top_row = height * SCALE + 8 + (i % rows) * row_height
        left = 8 + (i // rows) * column_width
        image[top_row:top_row + swatch, left:left + swatch] = rgb
        draw_text(image, top_row, left + swatch + 6, name)

    write_png(output, image)
    print(f"placement_png: {len(places)} cells on {width} x {height} tiles -> {output}")
    for name, _ in legend:
        print(f"placement_png: legend {name}: {sum(p[2] == name for p in places)} cells")


if __name__ == "__main__":
    main()
