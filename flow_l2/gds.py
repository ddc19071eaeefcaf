# ==============================================================================
# gds.py    Routed DEF to GDS with seal ring and fill, derivative
# ==============================================================================

# The seal ring comes from the kit's PCell library, which KLayout loads only
# under klayout -n sg13g2 with PDK=ihp-sg13g2 and
# KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout.

import os
import re
import sys
import time

import pya

START = time.time()


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"missing -rd {name}=...")
    return value


def fail(message):
    print(f"ERROR gds: {message}")
    sys.exit(1)


def note(message):
    print(f"[{time.time() - START:7.1f} s] {message}", flush=True)


def microns(value):
    return round(value * 1000)


def_path = os.path.abspath(setting("def"))
out_path = os.path.abspath(setting("out"))
platform = setting("platform", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2"))
pdk = setting("pdk", os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2"))

# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

if not os.path.isfile(def_path):
    fail(f"no DEF at {def_path}")

# Masters come from the DEF itself, so that each memory's views are read only
# when the design places it.
with open(def_path) as stream:
    text = stream.read()
design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
if design is None:
    fail("the DEF names no design")
design = design.group(1)
section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
if section is None:
    fail("the DEF has no COMPONENTS")
placed = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
if len(placed) != int(section.group(1)):
    fail(f"read {len(placed)} of {section.group(1)} components")
masters = sorted(set(placed))
srams = [master for master in masters if master.startswith("RM_IHPSG13_")]
del text

lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
] + [f"{pdk}/libs.ref/sg13g2_sram/lef/{sram}.lef" for sram in srams]

gds_files = [
    f"{pdk}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{pdk}/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
] + [f"{pdk}/libs.ref/sg13g2_sram/gds/{sram}.gds" for sram in srams]

for path in lef_files + gds_files + [f"{platform}/sg13g2.lyt", f"{platform}/sg13g2.map"]:
    if not os.path.isfile(path):
        fail(f"missing view {path}")

# The memories share leaf cells of the same names and contents. The first
# copy read is kept, since adding the second to it would double every shape.
views = pya.Layout()
view_options = pya.LoadLayoutOptions()
view_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    views.read(path, view_options)

missing = [master for master in masters if views.cell(master) is None]
if missing:
    fail(f"no GDS for {' '.join(missing)}")

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# LEF paths in the .lyt count from the DEF's folder, and a via whose LEF is
# not found is dropped with a warning only. Every LEF is therefore named with
# its full path, and every cell is checked for content after the read.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = f"{platform}/sg13g2.map"
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = [views]

layout = pya.Layout()
layout.read(def_path, options)
dbu = layout.dbu
top = layout.cell(design)
if top is None or len(layout.top_cells()) != 1:
    fail(f"expected the single top cell {design}")

# A few of the memories' leaf cells are empty in the kit's views as well.
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
         and (cell.is_ghost_cell() or cell.is_empty())
         and (views.cell(cell.name) is None or not views.cell(cell.name).is_empty())]
if empty:
    fail(f"{len(empty)} cells without layout: {' '.join(empty[:10])}")

vias = [cell for cell in layout.each_cell() if views.cell(cell.name) is None
        and cell.cell_index() != top.cell_index()]
instances = [inst for inst in top.each_inst() if views.cell(inst.cell.name) is not None]
if len(instances) != len(placed):
    fail(f"{len(instances)} cell instances for {len(placed)} components")
note(f"read {def_path}: {len(instances)} cells of {len(masters)} masters, {len(vias)} via cells")


def layer(number, datatype=0):
    return layout.layer(number, datatype)


die_layer = layout.find_layer(189, 4)
if die_layer is None or top.shapes(die_layer).is_empty():
    fail("no die area in the DEF")
die = pya.Region(top.shapes(die_layer)).bbox()

# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------

# The PCell's width and length leave out its edge box, the 25 um between the
# EdgeSeal boundary and the ring, so the boundary lies on the die edge.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("no SG13_dev library; run klayout -n sg13g2 with KLAYOUT_PATH set to the kit")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = microns(float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default)))
width = (die.width() - 2 * edge_box) * dbu
length = (die.height() - 2 * edge_box) * dbu
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width:.3f}u", "l": f"{length:.3f}u"})
instance = top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))
instance.flatten()
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())
if len(layout.top_cells()) != 1:
    fail("the seal ring left cells behind")

edge_seal = pya.Region(top.shapes(layer(39, 0))).merged()
if pya.Region(top.shapes(layer(39, 4))).bbox() != die:
    fail("the seal ring boundary is not the die")
inside_seal = edge_seal.holes()
ring_depth = inside_seal.bbox().left - die.left
note(f"seal ring: boundary {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um, "
     f"ring inside {ring_depth * dbu:.3f} um of the edge")

# ------------------------------------------------------------------------------
# Cell outlines
# ------------------------------------------------------------------------------

# Pads and bond pads get no fill at all, memories none below Metal5, and no
# cell gets device-layer fill. The outlines are kept in a layout of their own
# for quick search by tile.
outlines = pya.Layout()
outlines.dbu = dbu
outline_cell = outlines.create_cell("outlines")
PADS = outlines.layer(1, 0)
MEMORIES = outlines.layer(2, 0)
CELLS = outlines.layer(3, 0)
pad_masters = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
core = pya.Box()
for inst in instances:
    box = inst.bbox()
    outline_cell.shapes(CELLS).insert(box)
    if inst.cell.name.startswith(pad_masters):
        outline_cell.shapes(PADS).insert(box)
    else:
        core += box
        if inst.cell.name in srams:
            outline_cell.shapes(MEMORIES).insert(box)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Each layer is filled in square tiles on one grid for the whole die, and a
# tile's side is a whole number of pitches, so no fill shape crosses a tile
# edge and neighbouring tiles keep the fill spacing. A pattern is placed only
# where it lies wholly inside the free area.
#
# Pattern: shapes as (x1 y1 x2 y2) within one grid step, and the step, in um
SQUARE = [(0.0, 0.0, 3.0, 3.0)]
FILL = {
    #  name       fill layer  pattern                                       step         second pass
    "Metal1":    ((8, 22),   SQUARE,                                       (4.2, 4.2),  "gaps"),
    "Metal2":    ((10, 22),  [(0.0, 0.0, 3.5, 3.5)],                       (4.3, 4.3),  "gaps"),
    "Metal3":    ((30, 22),  SQUARE,                                       (4.2, 4.2),  "gaps"),
    "Metal4":    ((50, 22),  SQUARE,                                       (4.2, 4.2),  "gaps"),
    "Metal5":    ((67, 22),  SQUARE,                                       (4.2, 4.2),  "squares"),
    "TopMetal1": ((126, 22), [(0.0, 0.0, 5.0, 10.0)],                      (8.2, 13.2), None),
    "TopMetal2": ((134, 22), [(0.0, 0.0, 10.0, 5.0)],                      (13.2, 8.2), None),
    "Activ":     ((1, 22),   [(0.0, 0.0, 3.0, 3.0)],                       (5.0, 5.0),  None),
    "GatPoly":   ((5, 22),   [(3.5, 0.4, 4.5, 4.5), (0.4, 3.5, 4.5, 4.5)], (5.0, 5.0),  None),
}

# Device fill shares one grid. GatPoly is an L of two 1 um bars round each
# Activ square, 0.5 um from it and 0.9 um from the next L.
#
# A second pass fills what the first leaves, on every metal but the top two.
# Metal5 gets 1.2 um squares on a 2 um grid. On Metal1 to Metal4
# the cells' metal and the dense routing over the core leave too few places
# for squares to meet the local density limit, so their gaps get fill of
# their own: the free area opened by a 1 um square, cut into pieces of at most
# 4 um by 0.5 um lines. Gap fill stays inside the core, because the pad ring
# is dense already. Metal2 has the least drawn metal of all and gets larger
# first-pass squares. Either pass keeps 0.5 um from the first-pass squares
# and from the tile edge.
#
# On the derivative Metal4 takes gap fill too. Its squares left the two
# central 800 um windows, over the solver and iteration control, at 24.2% and
# 24.4% of Metal4 against the kit's 25% (M4Fil.h).
SMALL = [(0.0, 0.0, 1.2, 1.2)]
SMALL_STEP = (microns(2.0), microns(2.0))
GAP_WIDTH = microns(1.0)
GAP_CUT = microns(0.5)
GAP_PERIOD = microns(4.5)
GAP_SPACE = microns(0.5)

# Keep-out of each fill layer: (layer, datatype, distance in um)
metal_layers = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}
KEEPOUT = {}
for name, number in metal_layers.items():
    space = 3.1 if name.startswith("Top") else 0.45
    trans = 4.9 if name.startswith("Top") else 1.0
    KEEPOUT[name] = [(number, 0, space), (number, 2, space), (number, 23, 0.0), (number, 24, 0.0),
                     (26, 0, trans), (160, 0, 0.0)]
device_keepout = [(1, 0, 1.1), (5, 0, 1.1), (6, 0, 1.1), (7, 21, 1.1), (14, 0, 1.1),
                  (28, 0, 1.1), (31, 0, 1.1), (32, 0, 1.1), (46, 21, 1.5), (26, 0, 1.1)]
KEEPOUT["Activ"] = device_keepout + [(1, 23, 0.0)]
KEEPOUT["GatPoly"] = device_keepout + [(5, 23, 0.0)]

# Device fill stays clear of every cell by more than its keep-out distances,
# so only the top cell's own shapes (the seal ring) need to be searched.
TOP_ONLY = ("Activ", "GatPoly")

# Cell outlines closed to each fill layer, grown by this margin
CELL_MARGIN = 1.5
closed = {name: [PADS] for name in FILL}
for name in ("Metal1", "Metal2", "Metal3", "Metal4"):
    closed[name] = [PADS, MEMORIES]
for name in ("Activ", "GatPoly"):
    closed[name] = [CELLS]

fill_area = inside_seal.sized(-microns(2.0))
TILE = 300.0
HALO = microns(6.0)

scratch_layer = layout.layer(pya.LayerInfo(1000, 0))
scratch = layout.create_cell("FILL_SCRATCH")


def pattern_cell(name, shapes):
    cell = layout.create_cell(f"FILL_{name}")
    for box in shapes:
        cell.shapes(scratch_layer).insert(pya.Box(*(microns(value) for value in box)))
    return cell


def place(region, cell, step, origin):
    footprint = cell.bbox()
    scratch.fill_region(region, cell.cell_index(), footprint, pya.Vector(step[0], 0),
                        pya.Vector(0, step[1]), origin + pya.Vector(footprint.left, footprint.bottom))
    # Copied, because a region on a shape iterator reads the cell lazily
    boxes = pya.Region()
    boxes.insert(scratch.begin_shapes_rec(scratch_layer))
    scratch.clear_insts()
    return boxes


def second_room(free, placed, tile):
    room = free - placed.sized(GAP_SPACE)
    return room & pya.Region(tile.enlarged(-GAP_SPACE, -GAP_SPACE))


def gap_fill(room, tile):
    room &= pya.Region(core)
    cuts = pya.Region()
    for x in range(tile.left, tile.right, GAP_PERIOD):
        cuts.insert(pya.Box(x, tile.bottom, x + GAP_CUT, tile.top))
    for y in range(tile.bottom, tile.top, GAP_PERIOD):
        cuts.insert(pya.Box(tile.left, y, tile.right, y + GAP_CUT))
    room -= cuts
    pieces = room.sized(-GAP_WIDTH // 2).sized(GAP_WIDTH // 2) & room

    # The opening keeps every piece 1 um wide along x and y, and the gaps
    # between pieces come from keep-outs and cuts. Where two openings meet
    # corner to corner they leave a diagonal neck under 1 um, which the kit's
    # Euclidean width rule flags. Pieces with such a neck, or closer than the
    # fill space to another, are dropped.
    narrow = pieces.width_check(GAP_WIDTH).polygons(1)
    close = pieces.space_check(GAP_SPACE).polygons(1)
    rejected = narrow + close
    if not rejected.is_empty():
        pieces -= pieces.interacting(rejected)
    return pieces


def free_area(name, tile, sources):
    search = tile.enlarged(HALO, HALO)
    free = fill_area & pya.Region(tile)
    for index in closed[name]:
        near = pya.Region(outline_cell.begin_shapes_rec_touching(index, search))
        free -= near.sized(microns(CELL_MARGIN))
    for index, distance in sources:
        if free.is_empty():
            break
        shapes_near = top.begin_shapes_rec_touching(index, search)
        if name in TOP_ONLY:
            shapes_near.max_depth = 0
        near = pya.Region(shapes_near)
        if not near.is_empty():
            free -= near.sized(distance) if distance else near
    return free


die_area = die.area() * dbu * dbu
small = pattern_cell("small", SMALL)
for name, (target, shapes, step, second) in FILL.items():
    started = time.time()
    cell = pattern_cell(name, shapes)
    step = tuple(microns(value) for value in step)
    sources = [(layout.find_layer(number, datatype), microns(distance))
               for number, datatype, distance in KEEPOUT[name]]
    sources = [(index, distance) for index, distance in sources if index is not None]

    origin = pya.Point(die.left, die.bottom)
    tile_x = step[0] * max(1, round(microns(TILE) / step[0]))
    tile_y = step[1] * max(1, round(microns(TILE) / step[1]))
    fill = pya.Region()
    for y in range(origin.y, die.top, tile_y):
        for x in range(origin.x, die.right, tile_x):
            tile = pya.Box(x, y, x + tile_x, y + tile_y)
            free = free_area(name, tile, sources)

            if free.is_empty():
                continue
            placed_here = place(free, cell, step, origin)
            if second == "gaps":
                placed_here += gap_fill(second_room(free, placed_here, tile), tile)
            elif second == "squares":
                placed_here += place(second_room(free, placed_here, tile), small, SMALL_STEP, origin)
            fill += placed_here

    top.shapes(layer(*target)).insert(fill)
    layout.delete_cell(cell.cell_index())
    note(f"fill {name:9s} {fill.count():9d} shapes {fill.area() * dbu * dbu / die_area * 100:6.2f} % "
         f"of the die ({time.time() - started:.1f} s)")

layout.delete_cell(small.cell_index())
layout.delete_cell(scratch.cell_index())
layout.delete_layer(scratch_layer)

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

os.makedirs(os.path.dirname(out_path), exist_ok=True)
save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_path, save)
note(f"wrote {out_path}")
