#!/usr/bin/env python3
# ==============================================================================
# count_units.py    Standard cells by unit from a hierarchical synthesis
# ==============================================================================

import argparse
import json
import re
import sys

# Module name prefixes and the unit that each belongs to
UNITS = [
    ("eval_lane", "lane"),
    ("lm_solver", "solver"),
    ("solver_", "solver"),
    ("fit_control", "iteration control"),
    ("spectrum_loader", "loader"),
    ("result_port", "result port"),
    ("config_ring", "ring"),
    ("async_fifo", "FIFOs and synchronizers"),
    ("sync_cell", "FIFOs and synchronizers"),
    ("reset_sync", "FIFOs and synchronizers"),
    ("bsf_chip", "core and bank registers"),
]


def unit_of(module):
    name = module.lstrip("\\").split("$")[0]
    for prefix, unit in UNITS:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return unit
    raise ValueError(f"module {module} belongs to no unit")


def main():
    parser = argparse.ArgumentParser(description="standard cells by unit")
    parser.add_argument("stat", help="stat.json of flow/synth_units.tcl")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        modules = json.load(open(args.stat))["modules"]
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR cannot read {args.stat}: {error}")
        return 2

    totals = {}
    try:
        for module, stat in modules.items():
            unit = unit_of(module)
            if unit == "lane":
                found = re.search(r"g_lane\[(\d)\]", module)
                unit = f"lane {found.group(1) if found else 0}"
            row = totals.setdefault(unit, {"cells": 0, "flops": 0, "ties": 0})
            for cell, number in stat["num_cells_by_type"].items():
                if cell in modules or "\\" + cell in modules or cell.startswith("RM_") or "IOPad" in cell:
                    continue
                if "tie" in cell:
                    row["ties"] += number
                    continue
                row["cells"] += number
                if re.match(r"sg13g2_s?df", cell):
                    row["flops"] += number
    except ValueError as error:
        print(f"ERROR {error}")
        return 2

    print(f"{args.label} cells by unit")
    for unit, row in sorted(totals.items()):
        print(f"  {unit:26s} cells {row['cells']:6d}  flops {row['flops']:5d}  ties {row['ties']:3d}")
    print(f"  {'sum':26s} cells {sum(r['cells'] for r in totals.values()):6d}  "
          f"flops {sum(r['flops'] for r in totals.values()):5d}  "
          f"ties {sum(r['ties'] for r in totals.values()):3d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
