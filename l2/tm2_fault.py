#!/usr/bin/env python3
# ==============================================================================
# tm2_fault.py    Planted TopMetal2 spacing fault for the derivative
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = [(134, 0), (134, 2)]

# Two lines of the one-lane revisions' fault. The derivative's TopMetal2
# straps leave 35 um between them, so the clearance to other metal is 7 um
# (over the rule's 5 um, so that the pair meets no strap within the rule).
WIDTH_UM = 6.0
LENGTH_UM = 100.0
GAP_UM = 3.0
CLEARANCE_UM = 7.0
STEP_X_UM = 10.0
STEP_Y_UM = 2.0


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        stop(f"no such file: {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{len(tops)} top cells")
    cell = tops[0]

    metal = db.Region()
    for layer, datatype in TOPMETAL2:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(cell.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        stop("no TopMetal2 in the layout")

    dbu = layout.dbu
    width = round(WIDTH_UM / dbu)
    length = round(LENGTH_UM / dbu)
    gap = round(GAP_UM / dbu)
    clearance = round(CLEARANCE_UM / dbu)
    step_x = round(STEP_X_UM / dbu)
    step_y = round(STEP_Y_UM / dbu)
    height = 2 * width + gap
    blocked = metal.sized(clearance)

    # The pair lies level between two straps where it fits, or else upright
    area = cell.bbox().enlarged(-cell.bbox().width() // 6, -cell.bbox().height() // 6)
    for upright in (False, True):
        size_x, size_y = (height, length) if upright else (length, height)
        candidates = db.Region()
        candidates.merged_semantics = False
        for y in range(area.bottom, area.top - size_y, step_y if not upright else step_x):
            for x in range(area.left, area.right - size_x, step_x if not upright else step_y):
                candidates.insert(db.Box(x, y, x + size_x, y + size_y))
        free = candidates.outside(blocked)
        if not free.is_empty():
            break
    if free.is_empty():
        stop("no free place for the planted lines")
    y, x = min((box.bottom, box.left) for box in (polygon.bbox() for polygon in free.each()))

    index = layout.layer(134, 0)
    if upright:
        cell.shapes(index).insert(db.Box(x, y, x + width, y + length))
        cell.shapes(index).insert(db.Box(x + width + gap, y, x + height, y + length))
    else:
        cell.shapes(index).insert(db.Box(x, y, x + length, y + width))
        cell.shapes(index).insert(db.Box(x, y + width + gap, x + length, y + height))
    layout.write(arguments.out)
    print(f"planted two {WIDTH_UM:g} um TopMetal2 lines {GAP_UM:g} um apart over {LENGTH_UM:g} um, "
          f"{'upright' if upright else 'level'}, at ({x * dbu:.3f}, {y * dbu:.3f}) in {arguments.out}")


if __name__ == "__main__":
    main()
