# ==============================================================================
# summary.py    Slack before and after the ECO rounds, and cell counts
# ==============================================================================

import os
import re
import sys

ROW = re.compile(r"^(slow|typ|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(\d+)\s*$")
MODE = re.compile(r"^mode (\w+), clk_core ([\d.]+) ns")


def fail(message):
    print(f"ERROR summary: {message}")
    sys.exit(2)


def read_table(path):
    """Rows of a miss report by mode and corner."""
    if not os.path.isfile(path):
        fail(f"no report at {path}")
    rows = {}
    mode = None
    with open(path) as stream:
        for line in stream:
            found = MODE.match(line)
            if found:
                mode = found.group(1)
                continue
            found = ROW.match(line)
            if found and mode:
                rows[(mode, found.group(1))] = [float(value) for value in found.groups()[1:]]
    if len(rows) != 6:
        fail(f"{path}: {len(rows)} of 6 mode and corner rows read")
    return rows


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no file at {path}")
    with open(path) as stream:
        return stream.read().strip()


def main():
    if len(sys.argv) < 3:
        fail("usage: summary.py R133_FOLDER ROUND...")
    folder, rounds = sys.argv[1], sys.argv[2:]

    print("ECO rounds")
    for number in rounds:
        start = read_table(f"{folder}/round_{number}/start.rpt")
        misses = sum(int(row[2] + row[5] + row[6]) for row in start.values())
        print(f"  round {number}: {misses} timing misses at the start")
        print("    " + read_text(f"{folder}/round_{number}/count.rpt").replace("\n", "\n    "))

    before = read_table(f"{folder}/round_{rounds[0]}/start.rpt")
    after = read_table(f"{folder}/end.rpt")
    print()
    print("Worst slack in ns, before the first round and after the last")
    print(f"  {'mode':6} {'corner':6} {'setup before':>12} {'setup after':>12} {'hold before':>12} {'hold after':>12}")
    for key in sorted(before, key=lambda key: (key[0], ["slow", "typ", "fast"].index(key[1]))):
        print(f"  {key[0]:6} {key[1]:6} {before[key][0]:12.3f} {after[key][0]:12.3f} "
              f"{before[key][3]:12.3f} {after[key][3]:12.3f}")
    left = sum(int(row[2] + row[5] + row[6]) for row in after.values())
    print()
    print(f"timing misses after the last round: {left}")


if __name__ == "__main__":
    main()
