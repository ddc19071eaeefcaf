#!/usr/bin/env python3
# ==============================================================================
# derive.py    Logic patch of r133b from the two syntheses
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Netlist, compile_function, leaf_signature, read_liberty, verilog_function  # noqa: E402

WIDTH = 4096
FULL = (1 << WIDTH) - 1

# Input pins that the patch wires by place and not by logic
CLOCK_PINS = {"CLK", "GATE"}


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------


class Design:
    """One synthesized netlist with a signature on every net."""

    def __init__(self, path, cells):
        self.netlist = Netlist(path)
        self.netlist.finish()
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.sequential = set()
        for instance in self.netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise SystemExit("derive: no Liberty view of %s (%s)" % (instance.cell, instance.name))
            if cell.sequential or not cell.functions:
                self.sequential.add(instance.name)
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise SystemExit("derive: %s has no pin %s" % (instance.cell, pin))
                for index, net in enumerate(bits):
                    if direction == "output":
                        if net in self.driver:
                            raise SystemExit("derive: net %s has two drivers" % net)
                        self.driver[net] = (instance.name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin, index))
        if self.netlist.assigns:
            raise SystemExit("derive: assign statements are not expected in a mapped netlist")
        self.signature = {'0': 0, '1': FULL}
        for port in self.netlist.inputs:
            for bit in self.netlist.bits(port if port not in self.netlist.widths else port):
                self.signature[bit] = leaf_signature('port/' + bit, WIDTH)

    def leaf_key(self, net):
        instance, pin, index = self.driver[net]
        return '%s/%s/%d' % (instance, pin, index)

    def evaluate(self, net):
        """Signature of a net, by a walk back to leaves without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit("derive: net %s has no driver" % current)
            instance_name, pin, _ = self.driver[current]
            if instance_name in self.sequential:
                self.signature[current] = leaf_signature(self.leaf_key(current), WIDTH)
                stack.pop()
                continue
            instance = self.netlist.instances[instance_name]
            waiting = [bits[0] for name, bits in instance.pins.items()
                       if self.cells[instance.cell].directions[name] == "input" and bits[0] not in self.signature]
            if waiting:
                stack.extend(waiting)
                continue
            pins = {name: self.signature[bits[0]] for name, bits in instance.pins.items()
                    if self.cells[instance.cell].directions[name] == "input"}
            function = compile_function(self.cells[instance.cell].functions[pin])
            self.signature[current] = eval(function, {"FULL": FULL, "pins": pins})
            stack.pop()
        return self.signature[net]

    def endpoints(self):
        """Input bits of sequential cells and output port bits, with their nets."""
        out = {}
        for name in self.sequential:
            instance = self.netlist.instances[name]
            cell = self.cells[instance.cell]
            for pin, bits in instance.pins.items():
                if cell.directions[pin] != "input":
                    continue
                for index, net in enumerate(bits):
                    out['%s/%s/%d' % (name, pin, index)] = net
        for port in self.netlist.outputs:
            for bit in self.netlist.bits(port):
                out['port/' + bit] = bit
        return out


def take_cone(new, old, cells, changed, new_registers, by_signature, excluded):
    cone = []
    seen = set()
    taps = {}
    stack = [net for net in changed]
    for name in new_registers:
        instance = new.netlist.instances[name]
        for pin, bits in instance.pins.items():
            if cells[instance.cell].directions[pin] == "input" and pin not in CLOCK_PINS:
                stack.extend(bits)
    while stack:
        net = stack.pop()
        if net in seen or net in ('0', '1'):
            continue
        seen.add(net)
        if net not in new.driver:
            taps[net] = {"port": net}
            continue
        instance_name, pin, index = new.driver[net]
        if instance_name in new.sequential:
            if instance_name in new_registers:
                continue
            taps[net] = {"driver": [instance_name, pin]}
            continue
        signature = new.evaluate(net)
        if signature in by_signature and net not in excluded:
            candidates = sorted(by_signature[signature], key=lambda name: (name.startswith('_'), name))
            taps[net] = {"nets": candidates, "drivers": [list(old.driver[name][:2]) for name in candidates]}
            continue
        cone.append(instance_name)
        instance = new.netlist.instances[instance_name]
        for input_pin, bits in instance.pins.items():
            if cells[instance.cell].directions[input_pin] == "input":
                stack.extend(bits)
    return cone, taps


# ------------------------------------------------------------------------------
# Proof of the taps
# ------------------------------------------------------------------------------


def cone_module(design, cells, module, roots, leaves, prefix):
    """Verilog of the logic from the leaves to each root, one output each."""
    lines = []
    names = {}

    def name_of(net):
        if net == '0':
            return "1'b0"
        if net == '1':
            return "1'b1"
        if net not in design.driver or design.driver[net][0] in design.sequential:
            key = 'port/' + net if net not in design.driver else design.leaf_key(net)
            if key not in leaves:
                leaves[key] = 'leaf_%d' % len(leaves)
            return leaves[key]
        if net not in names:
            names[net] = '%s_%d' % (prefix, len(names))
        return names[net]

    done = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in done or net in ('0', '1') or net not in design.driver:
            continue
        instance_name, pin, _ = design.driver[net]
        if instance_name in design.sequential:
            continue
        done.add(net)
        instance = design.netlist.instances[instance_name]
        cell = cells[instance.cell]
        pin_names = {}
        for input_pin, bits in instance.pins.items():
            if cell.directions[input_pin] == "input":
                pin_names[input_pin] = name_of(bits[0])
                stack.append(bits[0])
        lines.append("  assign %s = %s;" % (name_of(net), verilog_function(cell.functions[pin], pin_names)))
    outputs = ["  assign tap_%d = %s;" % (index, name_of(net)) for index, net in enumerate(roots)]
    return module, lines, outputs, sorted(names.values())


def prove_taps(new, old, cells, taps, work):
    """Nets whose reuse of a start net does not prove equal."""
    pairs = [(net, tap["nets"][0]) for net, tap in sorted(taps.items()) if "nets" in tap]
    if not pairs:
        return set()
    os.makedirs(work, exist_ok=True)
    leaves = {}
    modules = [cone_module(new, cells, "changed", [net for net, _ in pairs], leaves, "changed"),
               cone_module(old, cells, "start", [net for _, net in pairs], leaves, "start")]
    ports = sorted(leaves.values(), key=lambda name: int(name.split('_')[1]))
    outputs = ["tap_%d" % index for index in range(len(pairs))]
    text = []
    for module, lines, assigns, wires in modules:
        text.append("module %s (%s);" % (module, ", ".join(ports + outputs)))
        text += ["  input %s;" % port for port in ports] + ["  output %s;" % port for port in outputs]
        text += ["  wire %s;" % wire for wire in wires]
        text += lines + assigns + ["endmodule", ""]
    with open(os.path.join(work, "taps.v"), "w") as handle:
        handle.write("\n".join(text))
    script = ("read_verilog %s; equiv_make changed start proof; hierarchy -top proof; "
              "equiv_simple -undef; equiv_status" % os.path.join(work, "taps.v"))
    result = subprocess.run(["yosys", "-q", "-p", script, "-l", os.path.join(work, "taps.log")],
                            capture_output=True, text=True)
    log = open(os.path.join(work, "taps.log")).read()
    if result.returncode != 0 or "equiv_status" not in log and "Found" not in log:
        raise SystemExit("derive: the proof of the taps did not run (%s)" % os.path.join(work, "taps.log"))
    unproved = set(re.findall(r"Unproven \$equiv \S+: \\tap_(\d+)_gold", log))
    if "Equivalence successfully proven" not in log and not unproved:
        raise SystemExit("derive: the proof of the taps gave no verdict (%s)" % os.path.join(work, "taps.log"))
    return {pairs[int(index)][0] for index in unproved}


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch file (JSON)")
    parser.add_argument("--list", required=True, help="list of the patch's cells and nets")
    parser.add_argument("--work", required=True, help="folder for the proof of the taps")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Design(args.old, cells)
    new = Design(args.new, cells)

    old_ends = old.endpoints()
    new_ends = new.endpoints()
    missing = sorted(set(old_ends) - set(new_ends))
    removed_sequential = sorted(old.sequential - new.sequential)
    if removed_sequential:
        raise SystemExit("derive: the change removes registers, which this patch does not handle: %s"
                         % ", ".join(removed_sequential[:10]))

    # Endpoints whose logic differs, and the inputs of new registers
    changed = []
    for key, net in sorted(new_ends.items()):
        instance, pin, _ = key.rsplit('/', 2) if not key.startswith('port/') else (None, None, None)
        if pin in CLOCK_PINS:
            continue
        if key not in old_ends or new.evaluate(net) != old.evaluate(old_ends[key]):
            changed.append(key)
    new_registers = sorted(new.sequential - old.sequential)

    # Old nets by signature, for reuse of logic that the start already has.
    # Constant-looking signatures are never reused: a rare event could pass
    # for a constant.
    for net in list(old.driver):
        old.evaluate(net)
    by_signature = {}
    for net, signature in old.signature.items():
        if net in ('0', '1') or signature in (0, FULL):
            continue
        if net not in old.driver:
            continue
        by_signature.setdefault(signature, []).append(net)

    # Cone of the new netlist back to leaves or to nets that the start has.
    # Every reuse of a start net rests on signatures, which a function that
    # differs only in a rare case can share, so each one is proved, and a
    # net whose proof fails is built anew and the cone taken again.
    excluded = set()
    for attempt in range(1, 11):
        cone, taps = take_cone(new, old, cells, [new_ends[key] for key in changed], new_registers,
                               by_signature, excluded)
        failed = prove_taps(new, old, cells, taps, args.work)
        print("derive: pass %d, %d taps proved, %d failed" % (attempt, len(taps) - len(failed), len(failed)))
        if not failed:
            break
        excluded |= failed
    else:
        raise SystemExit("derive: the taps did not settle in 10 passes")

    # Patch file
    instances = []
    for name in sorted(set(cone)) + new_registers:
        instance = new.netlist.instances[name]
        instances.append({"name": name, "cell": instance.cell,
                          "pins": {pin: bits[0] for pin, bits in instance.pins.items()}})
    reconnect = []
    for key in changed:
        if key.startswith('port/'):
            raise SystemExit("derive: output port %s changes, which this patch does not handle" % key)
        instance, pin, index = key.rsplit('/', 2)
        if instance in new_registers:
            continue
        reconnect.append({"instance": instance, "pin": pin, "net": new_ends[key]})
    # Registers of the start on each new register's clock net, whose tree
    # leaves the new ones may join
    siblings = {}
    for name in new_registers:
        instance = new.netlist.instances[name]
        for pin in CLOCK_PINS & set(instance.pins):
            siblings.setdefault(instance.pins[pin][0], [])
    for load_net in siblings:
        siblings[load_net] = sorted(instance for instance, pin, _ in old.loads.get(load_net, [])
                                    if pin in CLOCK_PINS and instance in old.sequential)
        if not siblings[load_net]:
            raise SystemExit("derive: no register of the start is clocked by %s" % load_net)

    patch = {"instances": instances, "reconnect": reconnect, "taps": taps,
             "new_registers": new_registers, "missing_endpoints": missing, "clock_siblings": siblings}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)

    with open(args.list, "w") as handle:
        handle.write("# generated by eco/r133b/derive.py: the logic patch of r133b\n")
        handle.write("# %d cells of the changed cone, %d new registers, %d reconnected pins, %d tapped nets\n"
                     % (len(cone), len(new_registers), len(reconnect), len(taps)))
        for item in instances:
            kind = "register" if item["name"] in new_registers else "cell"
            handle.write("%-9s %-24s %s\n" % (kind, item["cell"], item["name"]))
        for item in reconnect:
            handle.write("%-9s %-24s %s/%s\n" % ("pin", item["net"], item["instance"], item["pin"]))
        for net, tap in sorted(taps.items()):
            if "driver" in tap:
                source = "%s/%s" % tuple(tap["driver"])
            elif "port" in tap:
                source = "port %s" % tap["port"]
            else:
                source = "net %s" % tap["nets"][0]
            handle.write("%-9s %-24s %s\n" % ("tap", net, source))
    print("derive: %d changed endpoints, %d cone cells, %d new registers, %d reconnected pins, %d taps"
          % (len(changed), len(cone), len(new_registers), len(reconnect), len(taps)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
