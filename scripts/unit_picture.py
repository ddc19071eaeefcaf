# ==============================================================================
# unit_picture.py    Placed registers of each unit, one colour each
# ==============================================================================

import argparse
import os
import sys
from array import array
from pathlib import Path

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from clock_picture import ADVANCE, FONT_SCALE, LINE, MARGIN, WIDTH, glyph, write_png  # noqa: E402

# Register names keep their unit's instance path, while the gates of a flat
# netlist do not, so the units are drawn by their registers.
UNITS = [
    ("u_core.g_lane[0].",   (220, 40, 30),  "lane 0"),
    ("u_core.g_lane[1].",   (240, 150, 20), "lane 1"),
    ("u_core.u_solver.",    (40, 60, 220),  "solver"),
    ("u_core.u_control.",   (30, 160, 60),  "iteration control"),
    ("u_core.u_loader.",    (150, 40, 170), "loader"),
    ("u_core.u_result.",    (20, 170, 190), "result port"),
    ("u_core.u_ring.",      (120, 90, 40),  "register ring"),
    ("u_core.g_state_pair", (230, 60, 160), "state pairs"),
]
OTHER = (170, 170, 170)
MACRO = (90, 90, 90)


def main():
    parser = argparse.ArgumentParser(description="placed registers by unit")
    parser.add_argument("database")
    parser.add_argument("picture", type=Path)
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        print(f"ERROR unit_picture: no database at {args.database}")
        return 2

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = (WIDTH - 2 * MARGIN) / die.dx()

    # Legend entries, two columns in a strip below the die
    legend = [(name, unit_colour) for _, unit_colour, name in UNITS]
    legend += [("other registers", OTHER), ("sram macros", MACRO)]
    legend_rows = (len(legend) + 1) // 2
    width = WIDTH
    height = WIDTH + legend_rows * LINE + MARGIN
    pixels = array("B", [255] * (width * height * 3))

    def fill(left, top, right, bottom, colour):
        for y in range(top, bottom):
            pixels[(y * width + left) * 3:(y * width + right) * 3] = array("B", colour * (right - left))

    def dot(x, y, colour, side):
        column = MARGIN + int((x - die.xMin()) * scale)
        row = WIDTH - MARGIN - int((y - die.yMin()) * scale)
        for dx in range(side):
            for dy in range(side):
                px, py = column + dx, row - dy
                if 0 <= px < width and 0 <= py < height:
                    at = (py * width + px) * 3
                    pixels[at:at + 3] = array("B", colour)

    counts = {prefix: 0 for prefix, _, _ in UNITS}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            for x in range(box.xMin(), box.xMax(), max(1, int(1 / scale))):
                for y in range(box.yMin(), box.yMax(), max(1, int(1 / scale))):
                    dot(x, y, MACRO, 1)
            continue
        if inst.findITerm("SCD") is None or not inst.isPlaced():
            continue
        name = inst.getName().replace("\\", "")
        colour = OTHER
        for prefix, unit_colour, _ in UNITS:
            if name.startswith(prefix):
                colour = unit_colour
                counts[prefix] += 1
                break
        dot((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, colour, 2)

    # Legend swatches and names
    swatch = 7 * FONT_SCALE
    for index, (name, colour) in enumerate(legend):
        left = MARGIN if index < legend_rows else WIDTH // 2
        top = WIDTH + (index % legend_rows) * LINE
        fill(left, top, left + swatch, top + swatch, colour)
        for position, char in enumerate(name):
            for row, bits in enumerate(glyph(char)):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        x = left + swatch + (position + 1) * ADVANCE + column * FONT_SCALE
                        y = top + row * FONT_SCALE
                        fill(x, y, x + FONT_SCALE, y + FONT_SCALE, (0, 0, 0))

    write_png(args.picture, width, height, pixels)
    for prefix, count in counts.items():
        print(f"UNIT {prefix:22s} {count:6d} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
