#!/usr/bin/env python3
# ==============================================================================
# reset_x_fault.py    Reset fault for the derivative's reset check
# ==============================================================================

import argparse
import re
import sys

PORT = "res_data[0]"

# Cells that pass their one input straight to their one output, with their
# pins in either order, as the repair stages write them
PASS_CELL = re.compile(r"(sg13g2_(?:buf|dlygate|dlyb)\w*)\s+(\S+)\s*\(([^;]*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print("ERROR " + message)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    pad = re.search(r"\.c2p\(([^)]*)\),\s*\.pad\(%s\)" % re.escape(PORT), text)
    if not pad:
        fail("no output pad drives %s" % PORT)
    net = pad.group(1).strip()

    # Driver of each net through a pass cell
    drivers = {}
    for match in PASS_CELL.finditer(text):
        pins = dict((name, value.strip()) for name, value in PIN.findall(match.group(3)))
        output = pins.get("X")
        source = pins.get("A")
        if output and source:
            drivers[output] = source

    path = [net]
    while net in drivers and len(path) < 32:
        net = drivers[net]
        path.append(net)

    flop = re.search(r"(sg13g2_s?df\w+\s+\S+\s*\((?:(?!\);).)*?\.Q\(%s\s*\)(?:(?!\);).)*?)"
                     r"\.RESET_B\([^)]*\)" % re.escape(net), text, re.S)
    if not flop:
        flop = re.search(r"(sg13g2_s?df\w+\s+\S+\s*\((?:(?!\);).)*?)\.RESET_B\([^)]*\)"
                         r"((?:(?!\);).)*?\.Q\(%s\s*\))" % re.escape(net), text, re.S)
        if not flop:
            fail("no flop with a reset drives %s (through %d pass cells)" % (net, len(path) - 1))
        text = text[:flop.start()] + flop.group(1) + ".RESET_B(1'b1)" + flop.group(2) + text[flop.end():]
    else:
        text = text[:flop.start()] + flop.group(1) + ".RESET_B(1'b1)" + text[flop.end():]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("fault: reset of the flop behind %s tied high, %d pass cells between (%s)"
          % (PORT, len(path) - 1, " <- ".join(path)))


if __name__ == "__main__":
    main()
