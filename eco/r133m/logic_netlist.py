#!/usr/bin/env python3
# ==============================================================================
# logic_netlist.py    Routed netlist without cells that carry no logic
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "r133b"))

from netlist import read_liberty  # noqa: E402

# The patch is derived against the routed netlist, whose names the database
# shares. Bond pads, corner cells and I/O fillers have no Liberty view, so
# they are left out of the copy that derive.py reads, with the rest below.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--synth", required=True, help="synthesized netlist whose pad net names the copy takes")
args = parser.parse_args()

cells = read_liberty(args.liberty)
text = open(args.netlist).read()
kept = []
dropped = {}

# An escaped name runs to the next blank, a plain one to a parenthesis


def clone_buffer(name, statement):
    original = re.sub(r"^clone_\d+_", "", name)
    found = re.search(r"^\s*sg13g2_slgcp_1\s+\\?%s\s*\(.*?\.GCLK\(\s*(\\\S+|[^\s()]+)\s*\)" % re.escape(original), text,
                      re.S | re.M)
    output = re.search(r"\.GCLK\(\s*(\\\S+|[^\s()]+)\s*\)", statement)
    if found is None or output is None:
        sys.exit("logic_netlist: no original clock gate %s for the clone %s" % (original, name))
    dropped["clock gate clones as buffers"] = dropped.get("clock gate clones as buffers", 0) + 1
    return " sg13g2_buf_1 \\%s  (.A(%s ), .X(%s ));" % (name, found.group(1), output.group(1))


for statement in re.split(r"(?<=;)\n", text):
    match = re.match(r"\s*(\w+)\s+(\S+)\s*\(", statement)
    if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
        cell, name = match.groups()
        name = name.lstrip("\\")

        # A clock gate's clone gives the same gated clock as its original,
        # so it becomes a buffer from the original's output
        if name.startswith("clone_") and cell == "sg13g2_slgcp_1":
            kept.append(clone_buffer(name, statement))
            continue

        # scan_out is held low in functional mode, as the sign-off compares
        if name.startswith("scan_out_gate_"):
            output = re.search(r"\.X\(\s*(\\\S+|[^\s()]+)\s*\)", statement).group(1)
            kept.append(" sg13g2_tielo %s  (.L_LO(%s ));" % (name, output))
            dropped["scan_out gates as ties"] = dropped.get("scan_out gates as ties", 0) + 1
            continue

        # The lockup latch passes scan data only, as a buffer here
        if name.startswith("scan_lockup_") and cell == "sg13g2_dllrq_1":
            pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)", statement))
            kept.append(" sg13g2_buf_1 %s  (.A(%s ), .X(%s ));" % (name, pins["D"], pins["Q"]))
            dropped["lockup latches as buffers"] = dropped.get("lockup latches as buffers", 0) + 1
            continue

        # Spares, the lockup latch's tie and the antenna diodes are no part
        # of the function
        unused = name.startswith("spare_") or name.startswith("scan_lockup_") or cell == "sg13g2_antennanp"
        if cell not in cells or unused:
            key = "spares" if name.startswith("spare_") else cell
            dropped[key] = dropped.get(key, 0) + 1
            continue
    kept.append(statement)
# Clock pins take the highest net of their buffer tree that the synthesis
# also has as a clock net, so that the siblings of a new register can be
# found by name
drivers = {}
for statement in kept:
    match = re.match(r"\s*(sg13g2_buf_\w+)\s+\S+\s*\(", statement)
    if match:
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)", statement))
        if "A" in pins and "X" in pins:
            drivers[pins["X"]] = pins["A"]


synth_clocks = set(re.findall(r"\.CLK\(\s*(\\\S+|[^\s()]+)\s*\)", open(args.synth).read()))


def root(net):
    found = net
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        net = drivers[net]
        if net in synth_clocks:
            found = net
    return found


kept = [re.sub(r"\.CLK\(\s*(\\\S+|[^\s()]+)\s*\)", lambda match: ".CLK(%s )" % root(match.group(1)), statement)
        for statement in kept]

if not dropped:
    sys.exit("logic_netlist: nothing to leave out of %s" % args.netlist)
open(args.out, "w").write("\n".join(kept))
print("logic_netlist: left out %s" % ", ".join("%d %s" % (count, name) for name, count in sorted(dropped.items())))
