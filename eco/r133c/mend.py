#!/usr/bin/env python3
# ==============================================================================
# mend.py    Logic patch of r133c on r133m's netlist
# ==============================================================================

import argparse
import itertools
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "r133b"))

from derive import FULL, WIDTH, Design  # noqa: E402
from netlist import Instance, read_liberty  # noqa: E402

CONTROL = "u_core.u_control."
CONFIG  = "u_core.u_ring.config_core[%d]"
WIDTH_BITS = 16
WIDTH_FIELD = 15
CLAMP_BIT = 9

parser = argparse.ArgumentParser()
parser.add_argument("--routed", required=True, help="r133m's routed netlist")
parser.add_argument("--used", required=True, help="r133m's list of used spares")
parser.add_argument("--new", required=True, help="synthesized netlist of r133c's RTL")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--out", required=True, help="patch file (JSON)")
parser.add_argument("--list", required=True, help="list of the patch's cells and pins")
parser.add_argument("--work", required=True, help="folder for the logic netlist")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The logic netlist leaves every spare out, so r133m's used spares first take
# the names of the cells that they carry, registers the RTL's names
os.makedirs(args.work, exist_ok=True)
carried = {}
for line in open(args.used):
    fields = line.split()
    if len(fields) >= 3 and not line.startswith("#"):
        carried[fields[0]] = fields[2]
if not carried:
    sys.exit("mend: no used spare in %s" % args.used)
text = open(args.routed).read()
count = 0
for spare, name in carried.items():
    text, found = re.subn(r"^(\s*sg13g2_\w+\s+)\\?%s(\s*\()" % re.escape(spare),
                          lambda match: "%s\\%s %s" % (match.group(1), name, match.group(2)), text, flags=re.M)
    count += found
if count != len(carried):
    sys.exit("mend: %d of %d used spares found in %s" % (count, len(carried), args.routed))
renamed = os.path.join(args.work, "r133m_named.v")
open(renamed, "w").write(text)
logic = os.path.join(args.work, "r133m_logic.v")
command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "r133m", "logic_netlist.py"),
           renamed, logic, "--liberty"] + args.liberty + ["--synth", args.new]
if subprocess.call(command) != 0:
    sys.exit("mend: logic_netlist.py failed")

cells = read_liberty(args.liberty)
old = Design(logic, cells)
new = Design(args.new, cells)

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# A register that resets to 1 is a reset-to-0 flip-flop that stores the
# inverted value, so its Q carries the complement of the RTL's bit
# (config_core[27], start_width bit 12, resets to 1)
def register(prefix):
    """Name, Q net and inversion of the register named by the prefix."""
    found = [name for name in old.sequential if re.fullmatch(re.escape(prefix) + r"\$_DFF_PN[01]_", name)]
    if len(found) != 1:
        sys.exit("mend: %d registers named %s" % (len(found), prefix))
    instance = old.netlist.instances[found[0]]
    inverted = found[0].endswith("$_DFF_PN1_")
    if inverted and not re.match(r"sg13g2_s?dfrbpq?_", instance.cell):
        sys.exit("mend: %s resets to 1 on %s, which is not a reset-to-0 flip-flop" % (found[0], instance.cell))
    return found[0], instance.pins["Q"][0], inverted


ready_name, ready, _ = register(CONTROL + "a_ready")
sources = {"a_ready": register(CONTROL + "a_ready"),
           "prep_warm": register(CONTROL + "prep_warm"),
           "warm_enable": register(CONFIG % 0)}
for bit in range(WIDTH_BITS):
    sources["prep_width%d" % bit] = register(CONTROL + "prep_width[%d]" % bit)
    sources["start_width%d" % bit] = register(CONFIG % (WIDTH_FIELD + bit))

# Random cycles almost never hold the prepared values equal to the loaded
# configuration, so a_valid would read 0 in nearly all of them and hide a
# wrong mend (run r133c_4's sign-off). In half of the cycles the
# prepared registers are made equal to the configuration that they compare
# with, in both netlists alike.
equal = random.Random(1).getrandbits(WIDTH)
for design in (old, new):
    config = [design.evaluate(design.netlist.instances[name].pins["Q"][0]) ^ (FULL if inverted else 0)
              for name, _, inverted in [sources["start_width%d" % bit] for bit in range(WIDTH_BITS)]]
    high = 0
    for bit in range(CLAMP_BIT, WIDTH_BITS):
        high |= config[bit]
    limit = [config[bit] & high if bit < CLAMP_BIT else config[bit] | (FULL ^ high) if bit == CLAMP_BIT
             else config[bit] for bit in range(WIDTH_BITS)]
    warm_name, _, warm_inverted = sources["warm_enable"]
    warm = design.evaluate(design.netlist.instances[warm_name].pins["Q"][0]) ^ (FULL if warm_inverted else 0)
    pairs = [(sources["prep_width%d" % bit], limit[bit]) for bit in range(WIDTH_BITS)]
    pairs.append((sources["prep_warm"], warm))
    for (register_name, _, inverted), value in pairs:
        prepared = design.netlist.instances[register_name].pins["Q"][0]
        stored = value ^ (FULL if inverted else 0)
        design.signature[prepared] = (equal & stored) | ((FULL ^ equal) & design.evaluate(prepared))

# ------------------------------------------------------------------------------
# Cone
# ------------------------------------------------------------------------------

# stale = (prep_warm != warm_enable) || (prep_width != max(start_width, 512))
# valid = a_ready && !stale
#
# The clamp to 512 touches bits 9:0 only. Those bits are compared both ways,
# with start_width and with 512, and the clamp condition picks one at the
# end, so that its OR of seven bits runs beside the comparison and not in
# front of it. In run r133c_3 the clamp came first and led the slowest path.
cone = []


def net(name):
    return "r133c_" + name


true_nets = {}


def q(key):
    name, value, inverted = sources[key]
    if not inverted:
        return value
    if key not in true_nets:
        true_nets[key] = net("true_" + key)
        cone.append({"name": "r133c_mend_%d" % len(cone), "cell": "sg13g2_inv_1",
                     "pins": {"A": value, "Y": true_nets[key]}})
    return true_nets[key]


def cell(kind, pins):
    cone.append({"name": "r133c_mend_%d" % len(cone), "cell": kind, "pins": pins})
    return pins["Y" if "Y" in pins else "X"]


def tree(kind, nets, name):
    level = 0
    while len(nets) > 1:
        paired = []
        for index in range(0, len(nets) - 1, 2):
            paired.append(cell(kind, {"A": nets[index], "B": nets[index + 1],
                                      "X": net("%s_%d_%d" % (name, level, index // 2))}))
        if len(nets) % 2:
            paired.append(nets[-1])
        nets = paired
        level += 1
    return nets[0]


def differs(bit):
    return cell("sg13g2_xor2_1", {"A": q("prep_width%d" % bit), "B": q("start_width%d" % bit),
                                  "X": net("width_differs_%d" % bit)})


upper = [cell("sg13g2_xor2_1", {"A": q("prep_warm"), "B": q("warm_enable"), "X": net("warm_differs")})]
upper += [differs(bit) for bit in range(CLAMP_BIT + 1, WIDTH_BITS)]
unclamped = [differs(bit) for bit in range(CLAMP_BIT + 1)]
clamped = [q("prep_width%d" % bit) for bit in range(CLAMP_BIT)]
clamped.append(cell("sg13g2_inv_1", {"A": q("prep_width%d" % CLAMP_BIT), "Y": net("prep_low_%d" % CLAMP_BIT)}))
high = tree("sg13g2_or2_1", [q("start_width%d" % bit) for bit in range(CLAMP_BIT, WIDTH_BITS)], "high")
lower = cell("sg13g2_mux2_1", {"S": high, "A0": tree("sg13g2_or2_1", clamped, "clamped"),
                               "A1": tree("sg13g2_or2_1", unclamped, "unclamped"), "X": net("lower_differs")})
differences = [tree("sg13g2_or2_1", upper, "upper"), lower]
stale = tree("sg13g2_or2_1", differences, "stale")
fresh = cell("sg13g2_inv_1", {"A": stale, "Y": net("fresh")})
valid = cell("sg13g2_and2_1", {"A": ready, "B": fresh, "X": net("a_valid")})

# ------------------------------------------------------------------------------
# Loads of a_ready that take a_valid
# ------------------------------------------------------------------------------

for item in cone:
    instance = Instance(item["name"], item["cell"])
    instance.pins = {pin: [value] for pin, value in item["pins"].items()}
    old.netlist.instances[item["name"]] = instance
    for pin, value in item["pins"].items():
        if cells[item["cell"]].directions[pin] == "output":
            old.driver[value] = (item["name"], pin, 0)
        else:
            old.loads.setdefault(value, []).append((item["name"], pin, 0))

# Gate inputs only: the register's scan successor keeps a_ready
candidates = sorted((load, pin) for load, pin, _ in old.loads[ready]
                    if load not in old.sequential and not load.startswith("r133c_mend_"))

# Nets after the candidates, up to the registers
fanout = set()
stack = [old.netlist.instances[load].pins[output][0] for load, _ in candidates
         for output in old.netlist.instances[load].pins
         if cells[old.netlist.instances[load].cell].directions[output] == "output"]
while stack:
    current = stack.pop()
    if current in fanout:
        continue
    fanout.add(current)
    for load, pin, _ in old.loads.get(current, []):
        if load in old.sequential:
            continue
        instance = old.netlist.instances[load]
        for output, bits in instance.pins.items():
            if cells[instance.cell].directions[output] == "output":
                stack.append(bits[0])
old_ends = old.endpoints()
new_ends = new.endpoints()
# Scan inputs are no endpoints of the synthesis, which has no chains
reached = sorted(key for key, value in old_ends.items() if (value in fanout or value == ready) and key in new_ends)


def differing(keys):
    out = []
    for key in keys:
        if key not in old_ends:
            sys.exit("mend: endpoint %s of the synthesis is not in r133m's netlist" % key)
        if old.evaluate(old_ends[key]) != new.evaluate(new_ends[key]):
            out.append(key)
    return out


def connect(choice):
    for (load, pin), take in zip(candidates, choice):
        old.netlist.instances[load].pins[pin] = [valid if take else ready]
    for key in fanout:
        old.signature.pop(key, None)


# The one choice of loads under which every endpoint equals the synthesis of
# r133c's RTL; simulation of 4,096 random cycles per endpoint decides
found = []
for choice in itertools.product([0, 1], repeat=len(candidates)):
    connect(choice)
    if not differing(reached):
        found.append(choice)
if len(found) != 1:
    sys.exit("mend: %d choices of a_ready's %d loads match the synthesis" % (len(found), len(candidates)))
if not any(found[0]):
    sys.exit("mend: no load of a_ready takes a_valid, so the synthesis has r133m's function")
connect(found[0])

# ------------------------------------------------------------------------------
# Gating past the pair change's own gates
# ------------------------------------------------------------------------------

# In run r133c_5 the slowest path ran from a_valid through _57622_ and
# _57665_, and the next ones through _57703_. Such a load stays on a_ready,
# and the output at the end of its chain is gated with fresh instead, so
# that the comparison runs beside the chain's gates. That output takes its
# value at a_ready = 0 whenever the start values are stale. Other loads of
# an inverter at a chain's head take a_valid_n, and the check below
# compares every endpoint with the synthesis again. Gating after _57666_ or
# _57744_ gave later arrivals in place.py's estimate, since their other
# inputs arrive late.
CHAINS = [("_57622_", ["_57665_"]), ("_57703_", [])]


def output_of(name):
    instance = old.netlist.instances[name]
    return [bits[0] for pin, bits in instance.pins.items() if cells[instance.cell].directions[pin] == "output"][0]


def add_cell(kind, pins):
    result = cell(kind, pins)
    item = cone[-1]
    added = Instance(item["name"], item["cell"])
    added.pins = {name: [value] for name, value in item["pins"].items()}
    old.netlist.instances[item["name"]] = added
    for name, value in item["pins"].items():
        if cells[kind].directions[name] == "output":
            old.driver[value] = (item["name"], name, 0)
            late_nets.append(value)
        else:
            old.loads.setdefault(value, []).append((item["name"], name, 0))
    return result


def refresh():
    for key in list(fanout) + late_nets:
        old.signature.pop(key, None)


chosen = {load: pin for (load, pin), take in zip(candidates, found[0]) if take}
moved = []
valid_low = None
late_nets = [valid]
for first, chain in CHAINS:
    if first not in chosen:
        sys.exit("mend: %s takes no a_valid" % first)
    old.netlist.instances[first].pins[chosen[first]] = [ready]
    del chosen[first]
    steps = [first] + chain
    for here, after in zip(steps, chain):
        for other, other_pin, _ in list(old.loads.get(output_of(here), [])):
            if other == after:
                continue
            if here != first or not old.netlist.instances[first].cell.startswith("sg13g2_inv_"):
                sys.exit("mend: %s has a load %s off the chain" % (output_of(here), other))
            if valid_low is None:
                valid_low = add_cell("sg13g2_nand2_1", {"A": ready, "B": fresh, "Y": net("a_valid_n")})
            old.netlist.instances[other].pins[other_pin] = [valid_low]
            moved.append((other, other_pin, valid_low))
    gated = output_of(steps[-1])

    # The chain's output at a_ready = 0 decides the gate
    saved = old.evaluate(ready)
    refresh()
    old.signature[ready] = 0
    idle = old.evaluate(gated)
    old.signature[ready] = saved
    refresh()
    if idle not in (0, FULL):
        sys.exit("mend: %s is not constant at a_ready = 0" % gated)
    inverse = add_cell("sg13g2_inv_1", {"A": gated, "Y": net("chain_low_%d" % len(moved))})
    if idle == FULL:
        output = add_cell("sg13g2_nand2_1", {"A": inverse, "B": fresh, "Y": net("chain_gated_%d" % len(moved))})
    else:
        output = add_cell("sg13g2_nor2_1", {"A": inverse, "B": stale, "Y": net("chain_gated_%d" % len(moved))})
    for other, other_pin, _ in list(old.loads.get(gated, [])):
        if other.startswith("r133c_mend_"):
            continue
        old.netlist.instances[other].pins[other_pin] = [output]
        moved.append((other, other_pin, output))
refresh()
missed = differing(sorted(new_ends))
if missed:
    sys.exit("mend: %d endpoints differ from the synthesis, first %s" % (len(missed), missed[0]))

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

taps = {value: {"driver": [name, "Q"]} for name, value, _ in sources.values()}

# A gated chain's output is taken as it is, never from a buffer after it,
# since those buffers move to the gated net
for first, chain in CHAINS:
    last = ([first] + chain)[-1]
    taps[output_of(last)] = {"driver": [last, "Y"], "direct": 1}
database_name = {name: spare for spare, name in carried.items()}
reconnect = [{"instance": load, "pin": pin, "net": valid} for load, pin in sorted(chosen.items())]
reconnect += [{"instance": database_name.get(load, load), "pin": pin, "net": target} for load, pin, target in moved]
patch = {"instances": cone, "reconnect": reconnect, "taps": taps, "new_registers": [],
         "missing_endpoints": [], "clock_siblings": {}}
with open(args.out, "w") as handle:
    json.dump(patch, handle, indent=1, sort_keys=True)

with open(args.list, "w") as handle:
    handle.write("# generated by eco/r133c/mend.py: the logic patch of r133c on r133m's netlist\n")
    handle.write("# %d cells, %d reconnected pins (%d of a_ready's %d loads), %d endpoints equal to the synthesis\n"
                 % (len(cone), len(reconnect), sum(item["net"] == valid for item in reconnect), len(candidates),
                    len(new_ends)))
    for item in cone:
        handle.write("%-9s %-24s %s\n" % ("cell", item["cell"], item["name"]))
    for (load, pin), take in zip(candidates, found[0]):
        handle.write("%-9s %-24s %s/%s\n" % ("pin", valid if load in chosen else ready, load, pin))
    for item in reconnect:
        if item["net"] != valid:
            handle.write("%-9s %-24s %s/%s\n" % ("pin", item["net"], item["instance"], item["pin"]))
print("mend: %d cells, %d of a_ready's %d loads take a_valid, %d pins past them move to gated nets, "
      "%d endpoints equal to the synthesis"
      % (len(cone), len(chosen), len(candidates), len(moved), len(new_ends)))
