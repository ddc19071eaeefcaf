#!/usr/bin/env python3
# ==============================================================================
# spef_warnings.py    Parasitics of r133 that miss the patched netlist
# ==============================================================================

import re
import sys

# A repair session may warn that an object is not found only for the cells
# and nets that the patch removed, which r133's extraction still holds. Any
# other such warning means that the constraints or parasitics and the
# netlist disagree.
WARNING = re.compile(r"WARNING STA-\d+\] .*?, (instance|net) (\S+?)(:\S+)? not found")


def main():
    if len(sys.argv) < 3:
        print("usage: spef_warnings.py REMOVED_LIST LOG...")
        return 2
    try:
        removed = {tuple(line.split(None, 1)) for line in open(sys.argv[1]).read().splitlines() if line.strip()}
    except OSError as error:
        print("ERROR %s" % error)
        return 2
    removed = {(kind, name.replace("\\", "")) for kind, name in removed}
    unexpected = 0
    counted = 0
    for path in sys.argv[2:]:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print("ERROR %s" % error)
            return 2
        for line in lines:
            if "not found" not in line or "WARNING STA-" not in line:
                continue
            match = WARNING.search(line)
            if match is None:
                print("ERROR unparsed line: %s" % line)
                return 2
            counted += 1
            kind, name = match.group(1), match.group(2).replace("\\", "")
            # A node on a removed cell's pin is reported as a net of the cell's name
            if (kind, name) not in removed and ("instance", name) not in removed:
                unexpected += 1
                if unexpected <= 20:
                    print("MISS %s %s is missing but was not removed" % (kind, name))
    print("SPEF_WARNINGS %d on removed cells and nets, %d unexpected" % (counted - unexpected, unexpected))
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
