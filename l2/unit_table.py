#!/usr/bin/env python3
# ==============================================================================
# unit_table.py    Cells, flops, clock gates and area by unit
# ==============================================================================

import json
import os
import re
import sys

UNITS = [
    ("lane 0",            "u_core.g_lane[0]"),
    ("lane 1",            "u_core.g_lane[1]"),
    ("solver",            "u_core.u_solver"),
    ("iteration control", "u_core.u_control"),
    ("loader",            "u_core.u_loader"),
    ("result port",       "u_core.u_result"),
    ("ring",              "u_core.u_ring"),
]
FLOP_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dllrq")
GATE = "sg13g2_slgcp_1"
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")


def cell_areas(path):
    """Area of every standard cell, from the Liberty view."""
    text = open(path).read()
    return {name: float(area) for name, area in re.findall(r"cell\s*\(\"?(\w+)\"?\)\s*\{\s*area\s*:\s*([0-9.]+)", text)}


def main():
    if len(sys.argv) != 2:
        print("usage: unit_table.py STAT_JSON")
        return 2
    try:
        modules = json.load(open(sys.argv[1]))["modules"]
    except (OSError, ValueError, KeyError) as error:
        print("ERROR unit_table: %s: %s" % (sys.argv[1], error))
        return 2

    try:
        areas = cell_areas(LIBERTY)
    except OSError as error:
        print("ERROR unit_table: %s" % error)
        return 2

    totals = {name: [0, 0, 0, 0.0] for name, _ in UNITS}
    totals["rest of the core"] = [0, 0, 0, 0.0]
    for key, module in modules.items():
        path = key.split("$", 1)[1] if "$" in key else ""
        path = path.removeprefix("bsf_chip.")
        unit = next((name for name, prefix in UNITS if path == prefix or path.startswith(prefix + ".")),
                    "rest of the core")
        by_type = module.get("num_cells_by_type", {})
        leaf = {cell: count for cell, count in by_type.items() if cell.startswith("sg13g2_")
                and not cell.startswith("sg13g2_IOPad")}
        missing = [cell for cell in leaf if cell not in areas]
        if missing:
            print("ERROR unit_table: no Liberty area for %s" % ", ".join(missing))
            return 2
        row = totals[unit]
        row[0] += sum(leaf.values())
        row[1] += sum(count for cell, count in leaf.items() if cell.startswith(FLOP_PREFIXES))
        row[2] += leaf.get(GATE, 0)
        row[3] += sum(count * areas[cell] for cell, count in leaf.items())

    print("%-20s %8s %7s %6s %12s" % ("unit", "cells", "flops", "gates", "cell um2"))
    for name, row in totals.items():
        print("%-20s %8d %7d %6d %12.0f" % (name, *row))
    total = [sum(row[index] for row in totals.values()) for index in range(4)]
    print("%-20s %8d %7d %6d %12.0f" % ("total", *total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
