# ==============================================================================
# check_metal5_supply.py    Metal5 supply shapes of a revision against its base
# ==============================================================================

# Exit 0 when every Metal5 supply shape (straps and the vias that land on
# them) of the base stands unchanged in the revision and nothing was added,
# 1 on a difference, 2 when the check cannot run.

import argparse
import os
import sys

import odb

LAYER = "Metal5"


def fail(message):
    print(f"ERROR check_metal5_supply: {message}")
    sys.exit(2)


def supply_shapes(path):
    if not os.path.isfile(path):
        fail(f"no database at {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"{path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    shapes = set()
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if LAYER not in (via.getTopLayer().getName(), via.getBottomLayer().getName()):
                        continue
                    shapes.add((net.getName(), "via " + via.getName(), rect))
                elif box.getTechLayer().getName() == LAYER:
                    shapes.add((net.getName(), "wire", rect))
    return shapes, dbu


def describe(shape, dbu):
    net, kind, rect = shape
    corners = " ".join(f"{value / dbu:.3f}" for value in rect)
    return f"{net} {kind} ({corners})"


def plant(shapes, fault, dbu):
    """Moves or drops the longest strap, in memory only."""
    straps = sorted((shape for shape in shapes if shape[1] == "wire"),
                    key=lambda shape: max(shape[2][2] - shape[2][0], shape[2][3] - shape[2][1]))
    if not straps:
        fail("no Metal5 strap to plant a fault on")
    strap = straps[-1]
    shapes.discard(strap)
    if fault == "move":
        x0, y0, x1, y1 = strap[2]
        step = dbu
        vertical = (y1 - y0) > (x1 - x0)
        moved = (x0 + step, y0, x1 + step, y1) if vertical else (x0, y0 + step, x1, y1 + step)
        shapes.add((strap[0], strap[1], moved))
    print(f"fault: {fault} {describe(strap, dbu)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--fault", choices=["move", "drop"])
    arguments = parser.parse_args()

    base, dbu = supply_shapes(arguments.base)
    revision, revision_dbu = supply_shapes(arguments.revision)
    if revision_dbu != dbu:
        fail(f"database units differ: {dbu} and {revision_dbu}")
    if not base:
        fail(f"the base has no {LAYER} supply shapes")
    if arguments.fault:
        plant(revision, arguments.fault, dbu)

    missing = sorted(base - revision)
    extra = sorted(revision - base)
    for shape in missing[:20]:
        print(f"MISS {LAYER} shape of the base not in the revision: {describe(shape, dbu)}")
    for shape in extra[:20]:
        print(f"MISS {LAYER} shape of the revision not in the base: {describe(shape, dbu)}")
    wires = sum(1 for shape in base if shape[1] == "wire")
    print(f"base: {wires} {LAYER} supply wires and {len(base) - wires} vias on {LAYER}")
    if missing or extra:
        print(f"METAL5_SUPPLY FAIL {len(missing)} missing, {len(extra)} added")
        sys.exit(1)
    print(f"METAL5_SUPPLY PASS {len(base)} shapes equal")


if __name__ == "__main__":
    main()
