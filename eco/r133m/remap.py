#!/usr/bin/env python3
# ==============================================================================
# remap.py    Cone of the r133m patch mapped onto spare cell types
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "r133b"))

from netlist import read_liberty  # noqa: E402

# Logic masters of the spare cluster; the delay cell, diodes and ties are
# kept for hold, antenna and constants
SPARE_LOGIC = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_xor2_1", "sg13g2_mux2_1",
               "sg13g2_a21oi_1", "sg13g2_buf_4"]

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True, help="patch of derive.py")
parser.add_argument("--liberty", required=True, help="standard-cell Liberty file")
parser.add_argument("--out", required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()

patch = json.load(open(args.patch))
registers = set(patch["new_registers"])
cone = [item for item in patch["instances"] if item["name"] not in registers]
cells = read_liberty([args.liberty])
os.makedirs(args.work, exist_ok=True)

# ------------------------------------------------------------------------------
# Cone boundary
# ------------------------------------------------------------------------------

driven = {}
read = {}
for item in cone:
    cell = cells[item["cell"]]
    for pin, net in item["pins"].items():
        if cell.directions[pin] == "output":
            driven[net] = item["name"]
        else:
            read.setdefault(net, []).append(item["name"])

# Outputs are the cone's nets that registers or reconnected pins read
outside = set()
for item in patch["instances"]:
    if item["name"] in registers:
        outside.update(item["pins"].values())
outside.update(entry["net"] for entry in patch["reconnect"])
inputs = sorted(net for net in read if net not in driven)
outputs = sorted(net for net in driven if net in outside)
if not outputs:
    sys.exit("remap: the cone drives no register or reconnected pin")

port = {}
for index, net in enumerate(inputs):
    port[net] = "i%d" % index
for index, net in enumerate(outputs):
    port[net] = "o%d" % index


def wire(net):
    return port.get(net, "w_" + re.sub(r"[^A-Za-z0-9_]", "_", net))


# ------------------------------------------------------------------------------
# Cone module and remapping
# ------------------------------------------------------------------------------

lines = ["module cone (%s);" % ", ".join([port[net] for net in inputs] + [port[net] for net in outputs])]
lines += ["  input %s;" % port[net] for net in inputs]
lines += ["  output %s;" % port[net] for net in outputs]
internal = sorted({wire(net) for net in driven if net not in port})
lines += ["  wire %s;" % name for name in internal]
for item in cone:
    connections = ", ".join(".%s(%s)" % (pin, wire(net)) for pin, net in sorted(item["pins"].items()))
    lines.append("  %s u_%s (%s);" % (item["cell"], re.sub(r"[^A-Za-z0-9_]", "_", item["name"]), connections))
lines.append("endmodule")
source = os.path.join(args.work, "cone.v")
open(source, "w").write("\n".join(lines) + "\n")

# Every kit cell but the spares' logic masters is kept out of the mapping
avoid = sorted(name for name in cells if name not in SPARE_LOGIC)
mapped = os.path.join(args.work, "cone_spares.v")
script = [
    "read_liberty -ignore_miss_func %s" % args.liberty,
    "read_verilog %s" % source,
    "hierarchy -top cone",
    "flatten",
    "synth -top cone -flatten",
    "abc -liberty %s %s" % (args.liberty, " ".join("-dont_use %s" % name for name in avoid)),
    "opt_clean -purge",
    "stat",
    "select cone",
    "write_verilog -noattr -selected %s" % mapped,
]
log = os.path.join(args.work, "remap.log")
with open(log, "w") as handle:
    code = subprocess.call(["yosys", "-q", "-p", "; ".join(script)], stdout=handle, stderr=subprocess.STDOUT)
if code != 0 or not os.path.isfile(mapped):
    sys.exit("remap: yosys failed (exit %d), log %s" % (code, log))

# ------------------------------------------------------------------------------
# Patch on spare types
# ------------------------------------------------------------------------------

text = open(mapped).read()
back = {name: net for net, name in port.items()}
if re.search(r"\bassign\b", text):
    sys.exit("remap: the mapped cone holds an assign, which no spare cell can carry (%s)" % mapped)
instances = []
for number, match in enumerate(re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)):
    master, _, body = match.groups()
    if master not in SPARE_LOGIC:
        sys.exit("remap: %s is not a spare type" % master)
    pins = {}
    for pin, signal in re.findall(r"\.(\w+)\(([^)]*)\)", body):
        signal = signal.strip()
        pins[pin] = back.get(signal, "r133m_" + re.sub(r"[^A-Za-z0-9_]", "_", signal).strip("_"))
    instances.append({"cell": master, "name": "r133m_cone_%d" % number, "pins": pins})
if not instances:
    sys.exit("remap: no cell in %s" % mapped)

patch["instances"] = instances + [item for item in patch["instances"] if item["name"] in registers]
json.dump(patch, open(args.out, "w"), indent=1)
counts = {}
for item in instances:
    counts[item["cell"]] = counts.get(item["cell"], 0) + 1
print("remap: %d cone cells on spare types: %s" % (len(instances),
                                                     ", ".join("%d %s" % (n, c) for c, n in sorted(counts.items()))))
