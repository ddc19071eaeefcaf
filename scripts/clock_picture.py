#!/usr/bin/env python3
# ==============================================================================
# clock_picture.py    Picture of clock sinks coloured by insertion delay
# ==============================================================================

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

WIDTH = 800
MARGIN = 20
BAR = 24
TICK = 6

# Blue for the earliest sink, through green and yellow, to red for the latest
STOPS = [(0.0, (40, 60, 220)), (0.33, (30, 180, 80)), (0.66, (230, 200, 30)), (1.0, (220, 40, 30))]

# 5x7 font, rows from the top; the seventh row sits on the baseline and
# g, j, p, q, y and the comma run two rows below it
FONT = {
    " ": "",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... ..... .##.. .##.. ..#.. .#...",
    "-": "..... ..... ..... .###. ..... ..... .....",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
}
MISSING = "##### #...# #...# #...# #...# #...# #####"

# Picture pixels per font pixel; a line is 7 rows, 2 below the baseline, 3 apart
FONT_SCALE = 2
ADVANCE    = 6 * FONT_SCALE
LINE       = 12 * FONT_SCALE


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def glyph(char):
    return FONT.get(char, FONT.get(char.lower(), MISSING)).split()


def text_width(text):
    return len(text) * ADVANCE - FONT_SCALE


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="clock sinks coloured by insertion delay")
    parser.add_argument("sinks", type=Path, help="CSV written by the clock check")
    parser.add_argument("picture", type=Path)
    parser.add_argument("--corner", help="corner for the caption (default: CORNER from CORNER_sinks.csv)")
    args = parser.parse_args()

    if not args.sinks.is_file():
        print(f"ERROR no sink file {args.sinks}")
        return 2
    corner = args.corner
    if not corner and args.sinks.name.endswith("_sinks.csv"):
        corner = args.sinks.name[:-len("_sinks.csv")]
    if not corner:
        print(f"ERROR no corner: give --corner or name the sink file CORNER_sinks.csv, not {args.sinks.name}")
        return 2
    with args.sinks.open() as handle:
        rows = [row for row in csv.DictReader(handle) if row["kind"] in ("register", "sram")]
    if not rows:
        print(f"ERROR no register or SRAM sinks in {args.sinks}")
        return 2

    arrivals = [float(row["rise_ns"]) for row in rows]
    low, high = min(arrivals), max(arrivals)
    caption = [f"{corner} corner, rising edge,", "insertion delay from the clk_core pad (ns)"]

    # Bar, ticks, scale and caption below the die
    bar_bottom  = WIDTH + BAR - 6
    scale_top   = bar_bottom + TICK + 2 * FONT_SCALE
    caption_top = scale_top + LINE + 2 * FONT_SCALE
    height      = caption_top + len(caption) * LINE + MARGIN

    pixels = bytearray([255]) * (WIDTH * height * 3)
    scale = (WIDTH - 2 * MARGIN) / float(rows[0]["die_um"])

    def dot(x, y, rgb, size):
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                px, py = x + dx, y + dy
                if 0 <= px < WIDTH and 0 <= py < height:
                    offset = (py * WIDTH + px) * 3
                    pixels[offset:offset + 3] = bytes(rgb)

    def text(x, y, string):
        for index, char in enumerate(string):
            for row, bits in enumerate(glyph(char)):
                for column, bit in enumerate(bits):
                    if bit != "#":
                        continue
                    for dy in range(FONT_SCALE):
                        for dx in range(FONT_SCALE):
                            dot(x + index * ADVANCE + column * FONT_SCALE + dx, y + row * FONT_SCALE + dy,
                                (0, 0, 0), 0)

    # Die outline
    for step in range(WIDTH - 2 * MARGIN + 1):
        for x, y in ((MARGIN + step, MARGIN), (MARGIN + step, WIDTH - MARGIN),
                     (MARGIN, MARGIN + step), (WIDTH - MARGIN, MARGIN + step)):
            dot(x, y, (0, 0, 0), 0)

    # Sinks, the latest drawn last; SRAM clock pins larger
    for row, arrival in sorted(zip(rows, arrivals), key=lambda item: item[1]):
        x = MARGIN + round(float(row["x_um"]) * scale)
        y = WIDTH - MARGIN - round(float(row["y_um"]) * scale)
        dot(x, y, colour((arrival - low) / max(high - low, 1e-9)), 4 if row["kind"] == "sram" else 1)

    # Colour bar from the earliest to the latest sink
    for x in range(MARGIN, WIDTH - MARGIN):
        rgb = colour((x - MARGIN) / (WIDTH - 2 * MARGIN))
        for y in range(WIDTH, bar_bottom):
            dot(x, y, rgb, 0)

    # Ticks and values at both ends and the middle
    middle = (low + high) / 2
    for tick_x, value, align in ((MARGIN, low, 0.0), (WIDTH // 2, middle, 0.5), (WIDTH - MARGIN, high, 1.0)):
        label = f"{value:.3f} ns"
        for x in range(max(tick_x - 1, MARGIN), min(tick_x + 1, WIDTH - MARGIN)):
            for y in range(bar_bottom, bar_bottom + TICK):
                dot(x, y, (0, 0, 0), 0)
        text(tick_x - round(align * text_width(label)), scale_top, label)

    # Caption
    for line, string in enumerate(caption):
        text((WIDTH - text_width(string)) // 2, caption_top + line * LINE, string)

    write_png(args.picture, WIDTH, height, pixels)
    print(f"{len(rows)} sinks, {corner} corner, rising insertion {low:.3f} to {high:.3f} ns, picture {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
