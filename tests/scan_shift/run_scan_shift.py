#!/usr/bin/env python3
# ==============================================================================
# run_scan_shift.py    Scan shift simulation of the chip's gate-level netlist
# ==============================================================================

import argparse
import fnmatch
import os
import random
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
BENCH = os.path.join(HERE, "scan_shift_tb.sv")
OWN_CELLS = os.path.join(HERE, "scan_cells.v")
CHAINS = 4
SCAN_FLOPS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
LOCKUP_LATCH = "sg13g2_dllrq_1"
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
OUTPUT_GATE = re.compile(r"sg13g2_and2_\d+$")
FAULTS = ("swap", "stuck", "invert", "skip", "cross", "lockup")
SEED = 1


class SetupError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise SetupError("missing file %s" % path)
    return path


def run(command, log, deadline):
    start = time.time()
    limit = max(1.0, deadline - start)
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            raise SetupError("tool not found: %s" % command[0])
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            # Verilator's make and compiler jobs go down with it
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise SetupError("time-out, %s stopped after %.0f s" % (os.path.basename(command[0]), limit))
    return code, time.time() - start


def log_tail(log, count=3):
    lines = open(log, errors="replace").read().splitlines()
    errors = [line for line in lines if line.startswith("%Error")]
    return " | ".join((errors or lines)[-count:]) if lines else "empty log"


# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------

def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    chains = {}
    lockups = []
    for number, line in enumerate(open(need(path)), 1):
        if not line.strip():
            continue
        chain = re.fullmatch(r"chain (\d+) length (\d+) first (\S+) last (\S+)", line.strip())
        lockup = re.fullmatch(r"lockup (\S+) after (\S+) before (\S+)", line.strip())
        if chain:
            chains[int(chain.group(1))] = {"length": int(chain.group(2)),
                                           "first": plain_name(chain.group(3)),
                                           "last": plain_name(chain.group(4))}
        elif lockup:
            lockups.append({"name": plain_name(lockup.group(1)), "after": plain_name(lockup.group(2)),
                            "before": plain_name(lockup.group(3))})
        else:
            raise SetupError("%s line %d not understood: %s" % (path, number, line.strip()))
    if sorted(chains) != list(range(CHAINS)):
        raise SetupError("%s lists chains %s, not 0 to %d" % (path, sorted(chains), CHAINS - 1))
    if any(chain["length"] < 1 for chain in chains.values()):
        raise SetupError("%s gives a chain of no flops" % path)
    return chains, lockups


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(?P<escaped>\\\S+)|(?P<word>[A-Za-z_][\w$]*)"
                   r"|(?P<number>\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|(?P<mark>\S)", re.S)


class Instance:
    __slots__ = ("cell", "name", "pins", "spans", "name_span")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}
        self.name_span = None


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(need(path)).read()
        self.tokens = [(match.lastgroup, match.group(match.lastgroup), match.start())
                       for match in TOKEN.finditer(self.text) if match.lastgroup]
        self.position = 0
        self.instances = {}
        self.declared = set()
        self.parse()

    def fail(self, what):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise SetupError("%s line %d not understood: %s" % (self.path, line, what))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None, None)

    def take(self, text=None):
        token = self.peek()
        if token[0] is None or (text is not None and token[1] != text):
            self.fail("expected %s, found %s" % (text or "a token", token[1]))
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def declaration(self):
        self.take()
        while True:
            kind, text, _ = self.take()
            if text == ";":
                return
            if kind == "escaped":
                self.declared.add(text[1:])
            elif kind == "word":
                self.declared.add(text)

    def net(self):
        kind, text, start = self.take()
        if kind == "escaped":
            return text[1:], start, start + len(text)
        if kind == "number":
            return "const:" + text, start, start + len(text)
        if kind != "word":
            self.fail("net name expected, found %s" % text)
        end = start + len(text)
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()
            if index[0] != "number":
                self.fail("bit index expected")
            end = self.take("]")[2] + 1
            text = "%s[%s]" % (text, index[1])
        return text, start, end

    def expression(self):
        if self.peek()[1] == ")":
            return None, None, None
        if self.peek()[1] != "{":
            return self.net()
        start = self.take("{")[2]
        nets = []
        while True:
            nets.append(self.net()[0])
            mark = self.take()
            if mark[1] == "}":
                return nets, start, mark[2] + 1
            if mark[1] != ",":
                self.fail("comma or brace expected in a concatenation")

    def parse(self):
        modules = 0
        while self.peek()[0] is not None:
            self.take("module")
            modules += 1
            self.take()
            self.skip_statement()
            while self.peek()[1] != "endmodule":
                kind, text, _ = self.peek()
                if text in ("input", "output", "inout", "wire"):
                    self.declaration()
                elif text == "assign":
                    self.take()
                    target = self.net()[0]
                    self.take("=")
                    source = self.net()[0]
                    self.take(";")
                    instance = Instance("assign", "assign %s" % target)
                    instance.pins = {"A": source, "X": target}
                    self.instances[instance.name] = instance
                elif kind == "word":
                    self.instance()
                else:
                    self.fail("statement expected, found %s" % text)
            self.take("endmodule")
        if modules != 1:
            raise SetupError("%s holds %d modules, a flat netlist of one was expected" % (self.path, modules))

    def instance(self):
        cell = self.take()[1]
        kind, name, start = self.take()
        if kind not in ("word", "escaped"):
            self.fail("instance name expected after %s" % cell)
        instance = Instance(cell, name[1:] if kind == "escaped" else name)
        instance.name_span = (start, start + len(name))
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            value, start, end = self.expression()
            self.take(")")
            instance.pins[pin] = value
            instance.spans[pin] = (start, end)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if instance.name in self.instances:
            self.fail("instance %s twice" % instance.name)
        self.instances[instance.name] = instance

    def nets(self):
        names = set()
        for instance in self.instances.values():
            for value in instance.pins.values():
                if isinstance(value, list):
                    names.update(value)
                elif value is not None:
                    names.add(value)
        return names

    def simulation_copy(self, path):
        """Copy in which no instance shares its name with a net, which
        Verilator refuses."""
        nets = self.nets() | self.declared
        edits = [(instance.name_span, escaped(instance.name + "_cell"))
                 for instance in self.instances.values() if instance.name in nets]
        text = self.text
        for (start, end), new in sorted(edits, reverse=True):
            text = text[:start] + new + text[end:]
        with open(path, "w") as handle:
            handle.write(text)
        return path, len(edits)

    def cells(self):
        return sorted({instance.cell for instance in self.instances.values()} - {"assign"})


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else "\\%s " % name


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def make_models(netlist, build, deadline):
    """Cell models from the typical Liberty files, stubs for the SRAMs and
    the own file for the clock gates and pad fillers."""
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lib")
    libraries = [need(os.path.join(platform, "sg13g2_stdcell_typ_1p20V_25C.lib")),
                 need(os.path.join(platform, "sg13g2_io_typ_1p2V_3p3V_25C.lib"))]
    models = os.path.join(build, "liberty_cells.v")
    script = ["read_liberty -ignore_miss_func %s" % path for path in libraries]
    script.append("write_verilog -noattr %s" % models)
    if os.path.exists(models):
        os.remove(models)
    code, _ = run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(build, "models.log"), deadline)
    if code != 0 or not os.path.isfile(models):
        raise SetupError("yosys could not write cell models (exit %d)" % code)

    # A cell left without a function would drive nothing unnoticed
    text = open(models).read()
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule\b", text, re.S):
        for name in re.findall(r"\boutput\s+(?:\[[^\]]*\]\s*)?(\w+);", match.group(2)):
            if not re.search(r"\bassign\s+%s\s*=" % name, match.group(2)):
                raise SetupError("Liberty model of %s leaves output %s undriven" % (match.group(1), name))

    files = [models, need(OWN_CELLS)]
    ports = {}
    for path in files:
        ports.update(module_ports(open(path).read()))

    # SRAM outputs only reach D pins, which SCE deselects in shift, so each
    # macro is a stub that drives zero.
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    stubs = []
    for cell in netlist.cells():
        if cell in ports or not cell.startswith("RM_IHPSG13_"):
            continue
        header = open(need(os.path.join(sram, cell + ".v"))).read()
        header = re.search(r"module\s+%s\s*\(.*?(?=`ifdef|\balways\b|\bassign\b|\bendmodule\b)" % cell,
                           header, re.S).group(0)
        declared = re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", header, re.M)
        body = "".join("  %s %s %s;\n" % (kind, width, name) for kind, width, name in declared)
        body += "".join("  assign %s = '0;\n" % name for kind, _, name in declared if kind == "output")
        stubs.append("module %s (%s);\n%sendmodule\n" % (cell, ", ".join(d[2] for d in declared), body))
        ports[cell] = {name: kind for kind, _, name in declared}
    if stubs:
        path = os.path.join(build, "sram_stubs.v")
        with open(path, "w") as handle:
            handle.write("\n".join(stubs))
        files.append(path)

    missing = [cell for cell in netlist.cells() if cell not in ports]
    if missing:
        raise SetupError("no model for cells %s" % ", ".join(missing))
    return files, ports


def module_ports(text):
    ports = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        directions = {}
        for kind, names in re.findall(r"\b(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]*);", match.group(3)):
            for name in names.split(","):
                directions[name.strip()] = kind
        ports[match.group(1)] = directions
    return ports


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)$")
SPARE_PINS = ("D", "SCD", "SCE", "CLK", "RESET_B")


class Trace:
    def __init__(self, netlist, ports, spares=""):
        self.instances = netlist.instances
        self.spares = spares
        self.driver = {}
        for instance in self.instances.values():
            directions = ports.get(instance.cell, {"X": "output"})
            for pin, value in instance.pins.items():
                if directions.get(pin) != "output" or value is None:
                    continue
                for net in value if isinstance(value, list) else [value]:
                    self.driver[net] = (instance, pin)

    def source(self, net):
        """Cell and pin behind a net, through buffers, delay cells and
        inverters, with the number of inversions on the way."""
        inversions = 0
        for _ in range(1000):
            if net is None or net.startswith("const:"):
                return None, net, inversions
            if net not in self.driver:
                return None, "undriven " + net, inversions
            instance, pin = self.driver[net]
            if BUFFER.match(instance.cell) or instance.cell == "assign":
                net = instance.pins.get("A")
            elif INVERTER.match(instance.cell):
                inversions += 1
                net = instance.pins.get("A")
            else:
                if pin == "Q_N":
                    inversions += 1
                return instance, pin, inversions
        return None, "a buffer loop at " + net, inversions

    def tied(self, element):
        """Every data, scan, clock and reset input comes from a tie cell."""
        for pin in SPARE_PINS:
            driver, what, _ = self.source(element.pins.get(pin))
            if driver is None and not str(what).startswith("const:"):
                return False
            if driver is not None and not TIE_CELL.match(driver.cell):
                return False
        return True

    def chains(self):
        """Elements of each chain in shift order, and findings on the way."""
        findings = []
        successors = {}
        inversions = {}
        flops = [inst for inst in self.instances.values() if inst.cell in SCAN_FLOPS]

        # Spare flops stay off the chains by name, and only while tied
        spares = [inst for inst in flops if self.spares and fnmatch.fnmatchcase(inst.name, self.spares)
                  and self.tied(inst)]
        if self.spares:
            print("trace: %d tied spare flops (%s) left off the chains" % (len(spares), self.spares))
        flops = [inst for inst in flops if inst not in spares]
        latches = [inst for inst in self.instances.values() if inst.cell == LOCKUP_LATCH]
        for element in flops + latches:
            pin = "SCD" if element.cell in SCAN_FLOPS else "D"
            driver, _, count = self.source(element.pins.get(pin))
            if driver is not None:
                successors.setdefault(driver.name, []).append(element)
                inversions[element.name] = count
        feeding = {name for name, elements in successors.items()
                   if any(element.cell in SCAN_FLOPS for element in elements)}

        orders = []
        for chain in range(CHAINS):
            current = "u_pad_scan_in_%d" % chain
            order = []
            seen = set()
            while True:
                following = [element for element in successors.get(current, [])
                             if element.cell in SCAN_FLOPS or element.name in feeding]
                if not following:
                    break
                if len(following) > 1:
                    findings.append("chain %d: %s feeds the scan input of %d cells (%s)" % (
                        chain, current, len(following), ", ".join(element.name for element in following[:3])))
                element = following[0]
                if element.name in seen:
                    findings.append("chain %d: loop at %s" % (chain, element.name))
                    break
                seen.add(element.name)
                order.append(element)
                current = element.name
            parity = sum(inversions[element.name] for element in order)
            if parity % 2:
                findings.append("chain %d: an odd number of inversions (%d) on the shift path" % (chain, parity))
            orders.append(order)
            findings += self.output_path(chain, order)

        chained = sum(1 for order in orders for element in order if element.cell in SCAN_FLOPS)
        if chained != len(flops):
            findings.append("%d of %d scan flops are on no chain" % (len(flops) - chained, len(flops)))
        return orders, findings

    def output_path(self, chain, order):
        pad = self.instances.get("u_pad_scan_out_%d" % chain)
        if pad is None:
            return ["chain %d: no pad u_pad_scan_out_%d" % (chain, chain)]
        gate, pin, count = self.source(pad.pins.get("c2p"))
        if gate is None or not OUTPUT_GATE.match(gate.cell) or count:
            return ["chain %d: scan_out is not driven by an and2 gate" % chain]
        sources = {}
        for pin in ("A", "B"):
            driver, what, count = self.source(gate.pins.get(pin))
            sources[driver.name if driver is not None else what] = count
        last = order[-1].name if order else None
        if sources.get("u_pad_scan_en") != 0 or sources.get(last) != 0:
            return ["chain %d: gate %s takes %s, not scan_en and %s" % (
                chain, gate.name, " and ".join(sources), last)]
        return []


def compare(orders, findings, chains, lockups):
    failures = ["trace: " + finding for finding in findings]
    for chain, order in enumerate(orders):
        flops = [element for element in order if element.cell in SCAN_FLOPS]
        listed = chains[chain]
        if len(flops) != listed["length"]:
            failures.append("chain %d trace: %d flops in the netlist, %d in the report" % (
                chain, len(flops), listed["length"]))
        for end, element in (("first", flops[0] if flops else None), ("last", flops[-1] if flops else None)):
            if element is None or element.name != listed[end]:
                failures.append("chain %d trace: %s flop %s, the report gives %s" % (
                    chain, end, element.name if element else "none", listed[end]))
        names = [element.name for element in order]
        for element in order:
            if element.cell in SCAN_FLOPS:
                continue
            index = names.index(element.name)
            match = [lockup for lockup in lockups if lockup["name"] == element.name
                     and 0 < index < len(names) - 1 and lockup["after"] == names[index - 1]
                     and lockup["before"] == names[index + 1]]
            if not match:
                failures.append("chain %d trace: latch %s between %s and %s is not in the report" % (
                    chain, element.name, names[index - 1] if index else "scan_in",
                    names[index + 1] if index < len(names) - 1 else "scan_out"))
    latched = {element.name for order in orders for element in order if element.cell not in SCAN_FLOPS}
    for lockup in lockups:
        if lockup["name"] not in latched:
            failures.append("trace: lockup latch %s is on no chain" % lockup["name"])
    return failures


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

def plant_fault(kind, netlist, orders, build):
    """Copy of the netlist with one scan path fault of the given kind."""
    edits = []
    extra = ""
    flops = [[element for element in order if element.cell in SCAN_FLOPS] for order in orders]

    def connection(instance, pin):
        start, end = instance.spans[pin]
        return netlist.text[start:end]

    def replace(instance, pin, text):
        start, end = instance.spans[pin]
        edits.append((start, end, text + " "))

    if kind == "swap":
        first, second = flops[1][len(flops[1]) // 3], flops[1][2 * len(flops[1]) // 3]
        replace(first, "SCD", connection(second, "SCD"))
        replace(second, "SCD", connection(first, "SCD"))
        what = "SCD of %s and %s swapped (chain 1)" % (first.name, second.name)
    elif kind == "stuck":
        flop = flops[2][len(flops[2]) // 2]
        replace(flop, "SCD", "1'b0")
        what = "SCD of %s tied low (chain 2)" % flop.name
    elif kind == "invert":
        flop = flops[0][len(flops[0]) // 2]
        replace(flop, "SCD", "scan_fault_inverted")
        extra = " wire scan_fault_inverted;\n sg13g2_inv_1 scan_fault_inverter (.A(%s ), .Y(scan_fault_inverted));\n" % (
            connection(flop, "SCD"))
        what = "inverter added ahead of SCD of %s (chain 0)" % flop.name
    elif kind == "skip":
        index = len(flops[3]) // 4
        replace(flops[3][index], "SCD", connection(flops[3][index - 1], "SCD"))
        what = "%s bypassed, SCD of %s takes its scan input (chain 3)" % (
            flops[3][index - 1].name, flops[3][index].name)
    elif kind == "cross":
        pads = [netlist.instances["u_pad_scan_out_%d" % chain] for chain in (0, 1)]
        replace(pads[0], "c2p", connection(pads[1], "c2p"))
        replace(pads[1], "c2p", connection(pads[0], "c2p"))
        what = "scan_out[0] and scan_out[1] exchanged"
    else:
        latch = next((element for element in orders[3] if element.cell not in SCAN_FLOPS), None)
        if latch is None:
            raise SetupError("no lockup latch on chain 3 to remove")
        index = orders[3].index(latch)
        replace(orders[3][index + 1], "SCD", connection(latch, "D"))
        what = "lockup latch %s bypassed (chain 3)" % latch.name

    text = netlist.text
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    if extra:
        cut = text.rindex("endmodule")
        text = text[:cut] + extra + text[cut:]
    path = os.path.join(build, "bsf_chip_fault.v")
    with open(path, "w") as handle:
        handle.write(text)
    print("fault %s: %s" % (kind, what))
    return path


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

def patterns(length, seed):
    """Segments of one chain's input, each long enough to pass the whole chain."""
    draw = random.Random(seed)
    return [
        ("alternating", [(index + seed) % 2 for index in range(length)]),
        ("walking one", [0] * length + [1] + [0] * length),
        ("walking zero", [1] * length + [0] + [1] * length),
        ("random", [draw.getrandbits(1) for _ in range(2 * length)]),
    ], draw


def stimulus(lengths):
    streams = []
    segments = []
    for chain, length in enumerate(lengths):
        parts, draw = patterns(length, SEED * 100 + chain)
        stream = []
        bounds = []
        for name, bits in parts:
            bounds.append((len(stream), name))
            stream += bits
        streams.append((stream, draw))
        segments.append(bounds)
    cycles = max(len(stream) for stream, _ in streams) + max(lengths)
    for stream, draw in streams:
        stream += [draw.getrandbits(1) for _ in range(cycles - len(stream))]
    return [stream for stream, _ in streams], segments, cycles


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

def segment_at(bounds, cycle):
    name = "random fill"
    for start, label in bounds:
        if cycle >= start:
            name = label
    return name


def judge(chain, length, sent, seen, bounds):
    wrong = [cycle for cycle in range(length, len(seen)) if seen[cycle] != sent[cycle - length]]
    if not wrong:
        return "SCAN_SHIFT PASS chain %d length %d" % (chain, length), True

    # Delay at which the random segment comes out, for the diagnosis
    start = next(begin for begin, name in bounds if name == "random")
    window = range(start, start + 2 * length)
    found = "no delay up to %d cycles" % (len(seen) - 2 * length - start)
    for delay in range(1, len(seen) - start - 2 * length + 1):
        if all(seen[cycle + delay] == sent[cycle] for cycle in window):
            found = "delay %d" % delay
            break
        if all(seen[cycle + delay] != sent[cycle] for cycle in window):
            found = "delay %d, inverted" % delay
            break
    kinds = sorted({segment_at(bounds, cycle - length) for cycle in wrong})
    return ("SCAN_SHIFT FAIL chain %d length %d: %d of %d bits wrong, first at cycle %d, in %s; "
            "random segment seen at %s" % (chain, length, len(wrong), len(seen) - length, wrong[0],
                                           ", ".join(kinds), found)), False


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/final/bsf_chip.v"))
    parser.add_argument("--chains", default=os.path.join(ROOT, "build/flow/place_global/scan_chains.rpt"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/scan_shift"))
    parser.add_argument("--fault", nargs="?", const="swap", choices=FAULTS)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the whole check")
    parser.add_argument("--spares", default="", help="name pattern of tied spare flops")
    args = parser.parse_args()

    build = os.path.join(os.path.abspath(args.build), "fault_" + args.fault if args.fault else "netlist")
    os.makedirs(build, exist_ok=True)
    label = "fault %s" % args.fault if args.fault else "netlist"
    started = time.time()
    deadline = started + args.timeout
    failures = []

    try:
        chains, lockups = read_chains(args.chains)
        lengths = [chains[chain]["length"] for chain in range(CHAINS)]

        # Netlist and trace
        netlist = Netlist(os.path.abspath(args.netlist))
        files, ports = make_models(netlist, build, deadline)
        orders, findings = Trace(netlist, ports, args.spares).chains()
        if args.fault:
            faulty = plant_fault(args.fault, netlist, orders, build)
            netlist = Netlist(faulty)
            orders, findings = Trace(netlist, ports, args.spares).chains()
        failures += compare(orders, findings, chains, lockups)
        print("trace: %s, %d instances, chains of %s flops" % (
            netlist.path, len(netlist.instances),
            " ".join(str(sum(element.cell in SCAN_FLOPS for element in order)) for order in orders)))

        simulated, renamed = netlist.simulation_copy(os.path.join(build, "bsf_chip_sim.v"))
        print("simulation copy: %s, %d instances renamed" % (simulated, renamed))

        # Stimulus
        streams, segments, cycles = stimulus(lengths)
        stimulus_file = os.path.join(build, "stimulus.hex")
        with open(stimulus_file, "w") as handle:
            for cycle in range(cycles):
                handle.write("%x\n" % sum(streams[chain][cycle] << chain for chain in range(CHAINS)))

        # Compile
        binary = os.path.join(build, "obj", "scan_shift_sim")
        if os.path.exists(binary):
            os.remove(binary)
        command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
                   "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "scan_shift_tb", "-Mdir", os.path.join(build, "obj"),
                   "-o", "scan_shift_sim", need(BENCH), simulated] + files
        log = os.path.join(build, "compile.log")
        code, seconds = run(command, log, deadline)
        if code != 0 or not os.path.isfile(binary):
            raise SetupError("verilator failed (exit %d): %s" % (code, log_tail(log)))
        print("compile: %.1f s, log %s" % (seconds, log))

        # Simulate
        trace_file = os.path.join(build, "scan_out.hex")
        if os.path.exists(trace_file):
            os.remove(trace_file)
        log = os.path.join(build, "simulate.log")
        code, seconds = run([binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % SEED,
                             "+stimulus=" + stimulus_file, "+trace=" + trace_file,
                             "+cycles=%d" % cycles], log, deadline)
        done = [line for line in open(log, errors="replace") if line.startswith("SCAN_SHIFT DONE")]
        if code != 0 or not done or not os.path.isfile(trace_file):
            raise SetupError("simulation ended without finishing (exit %d): %s" % (code, log_tail(log)))
        print("simulate: %d cycles in %.1f s, log %s" % (cycles, seconds, log))

        strobes = [line.strip() for line in open(trace_file)]
        if len(strobes) != cycles or not all(re.fullmatch(r"[0-9a-f]", value) for value in strobes):
            raise SetupError("%s holds %d strobes, %d expected" % (trace_file, len(strobes), cycles))
    except SetupError as error:
        print("SCAN_SHIFT FAIL %s cannot run: %s" % (label, error))
        return 2
    except Exception as error:
        print("SCAN_SHIFT FAIL %s cannot run: %s: %s" % (label, type(error).__name__, error))
        return 2

    # Verdict
    passed = not failures
    for chain in range(CHAINS):
        seen = [(int(value, 16) >> chain) & 1 for value in strobes]
        line, shifted = judge(chain, lengths[chain], streams[chain], seen, segments[chain])
        print(line)
        passed = passed and shifted
    for failure in failures:
        print("SCAN_SHIFT FAIL %s" % failure)
    print("scan shift %s: %s in %.0f s" % (label, "pass" if passed else "fail", time.time() - started))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
