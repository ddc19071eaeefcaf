# ==============================================================================
# area_by_stage.py    Cells and area added at each flow stage
# ==============================================================================

import argparse
import os
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Purpose of a cell, from the name its tool gave it
# ------------------------------------------------------------------------------

# Fill, decap, tap and diodes are outside the utilization figure, as in the
# utilization check, and are listed apart.
LEFT_OUT_NAMES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tap")

PURPOSES = [
    ("clock tree",        r"^(clkbuf_|clk_split|clk_core_root|clock_gate_copy_|clk_balance)"),
    ("skew trim",         r"^clk_trim"),
    ("hold",              r"^hold\d"),
    ("setup",             r"^(rebuffer|split\d|clone|gate_clone|close_limit_buf)"),
    ("electrical",        r"^(wire\d|max_length|max_cap|load_slew|fanout\d|place\d)"),
    ("state-bank inputs", r"^state_pair_\d+_input"),
    ("spares",            r"^spare"),
    ("scan",              r"^scan_"),
]


def purpose(name, master):
    if master.startswith(LEFT_OUT_NAMES):
        return "fill, decap, diodes"
    for label, pattern in PURPOSES:
        if re.search(pattern, name):
            return label
    if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "ties"
    return "other"


def read(path):
    if not os.path.isfile(path):
        raise RuntimeError("no database at " + path)
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        raise RuntimeError("no block in " + path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore():
            continue
        area = master.getWidth() / dbu * master.getHeight() / dbu
        cells[inst.getName()] = (master.getName(), area)
    if not cells:
        raise RuntimeError("no standard cells in " + path)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="NAME=DATABASE, in flow order")
    args = parser.parse_args()

    labels = [label for label, pattern in PURPOSES] + ["ties", "other", "fill, decap, diodes"]
    previous = None
    totals = {}
    for stage in args.stages:
        name, path = stage.split("=", 1)
        try:
            cells = read(path)
        except Exception as error:
            print("ERROR %s: %s" % (name, error))
            return 2
        counted = sum(area for master, area in cells.values() if not master.startswith(LEFT_OUT_NAMES))
        if previous is None:
            print("%-14s %7d cells %10.0f um2 of standard cells, the start" % (name, len(cells), counted))
            previous = cells
            start = counted
            continue

        added = {}
        for cell, (master, area) in cells.items():
            label = purpose(cell, master)
            old = previous.get(cell)
            if old is None:
                count, total = added.get(label, (0, 0.0))
                added[label] = (count + 1, total + area)
            elif old[1] != area and label != "fill, decap, diodes":
                count, total = added.get("resized", (0, 0.0))
                added["resized"] = (count + 1, total + area - old[1])
        for cell, (master, area) in previous.items():
            if cell not in cells and not master.startswith(LEFT_OUT_NAMES):
                count, total = added.get("removed", (0, 0.0))
                added["removed"] = (count - 1, total - area)

        print("%-14s %7d cells %10.0f um2 of standard cells, %+9.0f um2" % (
            name, len(cells), counted, counted - sum(area for master, area in previous.values()
                                                      if not master.startswith(LEFT_OUT_NAMES))))
        for label in labels + ["resized", "removed"]:
            if label in added:
                count, total = added[label]
                note = "  (not counted)" if label == "fill, decap, diodes" else ""
                print("    %-20s %+7d cells %+9.0f um2%s" % (label, count, total, note))
                if label != "fill, decap, diodes":
                    old_count, old_total = totals.get(label, (0, 0.0))
                    totals[label] = (old_count + count, old_total + total)
        previous = cells

    print("all stages     %10.0f um2 added to %.0f um2" % (counted - start, start))
    for label, (count, total) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print("    %-20s %+7d cells %+9.0f um2" % (label, count, total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
