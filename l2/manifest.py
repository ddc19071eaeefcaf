# ==============================================================================
# manifest.py    Manifest of the derivative's hand-off folder
# ==============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))

from manifest import CORNERS, digest  # noqa: E402


def main():
    if len(sys.argv) != 5:
        print("usage: manifest.py HANDOFF_FOLDER SOURCE_FOLDER SPEF_FOLDER PERIOD_NS")
        sys.exit(2)
    folder, source, spefs, period = sys.argv[1:]
    entries = [
        ("bsf_chip.gds", f"layout with seal ring and fill, streamed by flow_l2/gds.py from {source}/bsf_chip.def"),
        ("bsf_chip.def", f"placed and routed design, written with {source}/bsf_chip.odb"),
        ("bsf_chip.lef", f"abstract of the chip, write_abstract_lef of {source}/bsf_chip.odb"),
        ("bsf_chip.v", f"final netlist without fill cells, written with {source}/bsf_chip.odb"),
    ]
    for corner, full in CORNERS.items():
        entries.append((f"bsf_chip_{full}.spef", f"parasitics at {full}, the sign-off's extraction in {spefs}"))
    for corner, full in CORNERS.items():
        entries.append((f"bsf_chip_{corner}.lib",
                        f"Liberty at {full}, clk_core {period} ns, eco/views.tcl in its own session "
                        f"on {source}/bsf_chip.odb with bsf_chip_{full}.spef"))
    entries.append(("bsf_chip_func.sdc", f"functional constraints, clk_core {period} ns, as read by eco/mode_sdc.tcl"))
    entries.append(("bsf_chip_shift.sdc", "scan-shift constraints, all clocks 40 ns, as read by eco/mode_sdc.tcl"))

    print("Hand-off of the two-lane derivative bsf_chip_l2, written by make handoff-l2 (l2/l2.mk)")
    print()
    missing = 0
    for file, text in entries:
        path = os.path.join(folder, file)
        if not os.path.isfile(path):
            print(f"MISSING  {file}")
            missing += 1
            continue
        print(f"{file:32} {os.path.getsize(path):>11} bytes  sha256 {digest(path)}")
        print(f"{'':32} {text}")
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
