# ==============================================================================
# spare_picture.py    Picture of the spare clusters on the placed core
# ==============================================================================

import argparse
import fnmatch
import math
import os
import sys
from array import array
from pathlib import Path

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from clock_picture import ADVANCE, FONT_SCALE, LINE, MARGIN, WIDTH, glyph, text_width, write_png  # noqa: E402

SPARES = "spare_*"

BLACK = (0, 0, 0)
MACRO = (150, 150, 150)
PAD   = (110, 110, 110)
BLUE  = (40, 60, 220)
RED   = (220, 40, 30)

# Grey of a pixel wholly covered by standard cells; a fuller core reads darker
DENSE = 170

# Smallest sides of the marks in pixels. Clusters spread over 17 to 37 um
# where the free sites allow, and a one-site inverter is under a pixel.
CLUSTER_SIDE = 9
USED_SIDE    = 5
RING         = 2


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# OpenROAD aborts the whole process on a file it cannot read, past any Python
# exception handler, so a forked child reads the file first and its error
# message is passed back.
def read_failure(path):
    reader, writer = os.pipe()
    child = os.fork()
    if child == 0:
        os.close(reader)
        os.dup2(writer, 1)
        os.dup2(writer, 2)
        odb.read_db(odb.dbDatabase.create(), path)
        os._exit(0)
    os.close(writer)
    with os.fdopen(reader, errors="replace") as stream:
        output = stream.read()
    code = os.waitstatus_to_exitcode(os.waitpid(child, 0)[1])
    if code == 0:
        return None
    reasons = [line.split("what():", 1)[1].strip() for line in output.splitlines() if "what():" in line]
    return reasons[0] if reasons else f"reader stopped with exit code {code}"


def read_names(path):
    names = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            names.append(fields[0])
    return list(dict.fromkeys(names))


def is_standard_cell(master):
    kind = master.getType()
    return kind.startswith("CORE") and kind != "CORE_SPACER"


def is_pad(master):
    kind = master.getType()
    return kind.startswith("PAD") and kind != "PAD_SPACER"


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

class Canvas:
    def __init__(self, height):
        self.height = height
        self.pixels = bytearray([255]) * (WIDTH * height * 3)

    def fill(self, left, top, right, bottom, rgb):
        left, right = max(left, 0), min(right, WIDTH)
        top, bottom = max(top, 0), min(bottom, self.height)
        if left >= right:
            return
        row = bytes(rgb) * (right - left)
        for y in range(top, bottom):
            self.pixels[(y * WIDTH + left) * 3:(y * WIDTH + right) * 3] = row

    def outline(self, left, top, right, bottom, rgb):
        self.fill(left, top, right + 1, top + 1, rgb)
        self.fill(left, bottom, right + 1, bottom + 1, rgb)
        self.fill(left, top, left + 1, bottom + 1, rgb)
        self.fill(right, top, right + 1, bottom + 1, rgb)

    def shade(self, density):
        for index, fraction in enumerate(density):
            if fraction > 0.0:
                grey = 255 - round(min(fraction, 1.0) * (255 - DENSE))
                self.pixels[index * 3:index * 3 + 3] = bytes((grey, grey, grey))

    def text(self, x, y, string):
        for index, char in enumerate(string):
            for row, bits in enumerate(glyph(char)):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        left = x + index * ADVANCE + column * FONT_SCALE
                        top = y + row * FONT_SCALE
                        self.fill(left, top, left + FONT_SCALE, top + FONT_SCALE, BLACK)


# Database units to picture pixels, y downwards
class Frame:
    def __init__(self, die):
        self.die = die
        self.scale = (WIDTH - 2 * MARGIN) / die.dx()
        self.height = round(die.dy() * self.scale)

    def x(self, value):
        return MARGIN + (value - self.die.xMin()) * self.scale

    def y(self, value):
        return MARGIN + (self.die.yMax() - value) * self.scale

    def nearest(self, box):
        return (round(self.x(box.xMin())), round(self.y(box.yMax())),
                round(self.x(box.xMax())), round(self.y(box.yMin())))

    def outward(self, box):
        left, right = math.floor(self.x(box.xMin())), math.ceil(self.x(box.xMax()))
        top, bottom = math.floor(self.y(box.yMax())), math.ceil(self.y(box.yMin()))
        return left, top, max(right, left + 1), max(bottom, top + 1)


def grown(left, top, right, bottom, side):
    grow_x, grow_y = max(side - (right - left), 0), max(side - (bottom - top), 0)
    return left - grow_x // 2, top - grow_y // 2, right + (grow_x + 1) // 2, bottom + (grow_y + 1) // 2


def cover(density, frame, box):
    left, right = frame.x(box.xMin()), frame.x(box.xMax())
    top, bottom = frame.y(box.yMax()), frame.y(box.yMin())
    for column in range(int(left), math.ceil(right)):
        width = min(right, column + 1) - max(left, column)
        for row in range(int(top), math.ceil(bottom)):
            density[row * WIDTH + column] += width * (min(bottom, row + 1) - max(top, row))


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="spare clusters on the placed core")
    parser.add_argument("database")
    parser.add_argument("picture", type=Path)
    parser.add_argument("--used", type=Path, help="spares taken by the metal-only change, one name a line")
    parser.add_argument("--label", help="revision for the caption (default: the database's folder name)")
    args = parser.parse_args()

    # Database
    if not os.path.isfile(args.database):
        print(f"ERROR spare_picture: no database at {args.database}")
        return 2
    failure = read_failure(args.database)
    if failure:
        print(f"ERROR spare_picture: cannot read {args.database}: {failure}")
        return 2
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"ERROR spare_picture: no block in {args.database}")
        return 2
    label = args.label or os.path.basename(os.path.dirname(os.path.abspath(args.database)))

    # Spares and their clusters
    spares = {inst.getName(): inst for inst in block.getInsts() if fnmatch.fnmatchcase(inst.getName(), SPARES)}
    if not spares:
        print(f"ERROR spare_picture: no spare cells ({SPARES}) in {args.database}")
        return 2
    unplaced = [name for name, inst in spares.items() if not inst.isPlaced()]
    if unplaced:
        print(f"WARNING spare_picture: {len(unplaced)} spares not placed and not drawn, {unplaced[0]} the first")
    clusters = {}
    for name, inst in spares.items():
        if inst.isPlaced():
            clusters.setdefault(name.rsplit("_", 1)[0], []).append(inst)

    # Used spares
    used = []
    if args.used:
        if not args.used.is_file():
            print(f"ERROR spare_picture: no list at {args.used}")
            return 2
        used = read_names(args.used)
        if not used:
            print(f"ERROR spare_picture: no instance names in {args.used}")
            return 2
        strangers = [name for name in used if name not in spares]
        for name in strangers:
            known = block.findInst(name) is not None
            print(f"ERROR spare_picture: {name} in {args.used} is "
                  + (f"not a spare ({SPARES})" if known else f"not in {args.database}"))
        if strangers:
            return 2

    # Caption lines and canvas
    caption = [f"{label}, {len(clusters)} spare clusters (blue), {len(spares):,} cells"]
    if args.used:
        caption.append(f"red, {len(used)} spare{'' if len(used) == 1 else 's'} used by the metal-only change")
    frame = Frame(block.getDieArea())
    caption_top = MARGIN + frame.height + MARGIN
    canvas = Canvas(caption_top + len(caption) * LINE + MARGIN)

    # Standard-cell density
    density = array("d", [0.0]) * (WIDTH * canvas.height)
    for inst in block.getInsts():
        if is_standard_cell(inst.getMaster()) and inst.getName() not in spares and inst.isPlaced():
            cover(density, frame, inst.getBBox())
    canvas.shade(density)

    # Macros and pads
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            left, top, right, bottom = frame.nearest(inst.getBBox())
            canvas.fill(left, top, right, bottom, MACRO)
        elif is_pad(master):
            left, top, right, bottom = frame.nearest(inst.getBBox())
            canvas.outline(left, top, right - 1, bottom - 1, PAD)

    # Die and core outlines
    canvas.outline(*frame.nearest(block.getDieArea()), BLACK)
    canvas.outline(*frame.nearest(block.getCoreArea()), BLACK)

    # Clusters, ringed in red where a spare is used
    taken = {name.rsplit("_", 1)[0] for name in used}
    for cluster, members in clusters.items():
        boxes = [frame.outward(inst.getBBox()) for inst in members]
        left, top, right, bottom = grown(min(box[0] for box in boxes), min(box[1] for box in boxes),
                                         max(box[2] for box in boxes), max(box[3] for box in boxes), CLUSTER_SIDE)
        canvas.fill(left, top, right, bottom, BLUE)
        if cluster in taken:
            canvas.outline(left - RING, top - RING, right - 1 + RING, bottom - 1 + RING, RED)

    # Used spares on top
    for name in used:
        canvas.fill(*grown(*frame.outward(spares[name].getBBox()), USED_SIDE), RED)

    # Caption
    for line, string in enumerate(caption):
        canvas.text((WIDTH - text_width(string)) // 2, caption_top + line * LINE, string)

    write_png(args.picture, WIDTH, canvas.height, canvas.pixels)
    print(f"{len(spares)} spares in {len(clusters)} clusters, {len(used)} used, picture {args.picture}")
    return 0


sys.exit(main())
