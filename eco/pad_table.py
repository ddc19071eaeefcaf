# ==============================================================================
# pad_table.py    Pad table of a database for the integration notes
# ==============================================================================

import os
import sys

import odb

SUPPLIES = {
    "sg13g2_IOPadVdd": "VDD (core, 1.2 V)",
    "sg13g2_IOPadVss": "VSS (core ground)",
    "sg13g2_IOPadIOVdd": "IOVDD (I/O, 3.3 V)",
    "sg13g2_IOPadIOVss": "IOVSS (I/O ground)",
}

# Counter-clockwise from the southwest corner
SIDES = [("South", "x", 1), ("East", "y", 1), ("North", "x", -1), ("West", "y", -1)]


def fail(message):
    print(f"ERROR pad_table: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        fail("usage: pad_table.py DATABASE")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    sides = {name: [] for name, _, _ in SIDES}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad() or master.getType() == "PAD_SPACER":
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        if box.yMax() <= core.yMin():
            side = "South"
        elif box.yMin() >= core.yMax():
            side = "North"
        elif box.xMax() <= core.xMin():
            side = "West"
        else:
            side = "East"
        if master.getName() in SUPPLIES:
            signal = SUPPLIES[master.getName()]
        else:
            term = inst.findITerm("pad")
            net = term.getNet() if term else None
            signal = net.getName() if net else "(none)"
        sides[side].append((x, y, signal, master.getName()))

    print(f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")
    rows = []
    for side, axis, direction in SIDES:
        pads = sorted(sides[side], key=lambda pad: direction * (pad[0] if axis == "x" else pad[1]))
        for order, (x, y, signal, master) in enumerate(pads, 1):
            rows.append((side, str(order), f"{x:.1f}", f"{y:.1f}", signal, master))
    widths = [max(len(row[column]) for row in rows + [("Side", "Order", "x (um)", "y (um)", "Signal or supply", "Pad cell")])
              for column in range(6)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in
                    zip(("Side", "Order", "x (um)", "y (um)", "Signal or supply", "Pad cell"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
