#!/usr/bin/env python3
# ==============================================================================
# run_reset_x.py    Build, run and judge the four-state reset check
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
BENCH = os.path.join(HERE, "reset_x_tb.v")
PAD_CELLS = os.path.join(HERE, "pad_cells.v")
FLOP_DELAY_NS = 0.1
FAULT_PORT = "res_data[0]"


class SetupError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise SetupError("missing file %s" % path)
    return path


# ------------------------------------------------------------------------------
# Kit models
# ------------------------------------------------------------------------------

def kit_paths(macros):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SetupError("PDK_ROOT is not set")
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    paths = {
        "stdcell": need(os.path.join(cells, "sg13g2_stdcell.v")),
        "udp": need(os.path.join(cells, "sg13g2_udp.v")),
        "io": need(os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")),
        "sram": [need(os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))]
                + [need(os.path.join(sram, name + ".v")) for name in macros],
    }
    return paths


def icarus_cells(stdcell, build):
    """Cell models without the edge-sensitive ifnone paths, which Icarus refuses.

    Every such entry in the kit gives a delay of zero, so the cells keep
    their function and their other paths."""
    text = open(stdcell).read()
    text, count = re.subn(r"ifnone\s*\n\s*\((posedge|negedge)[^;]*;", "", text)
    if count == 0:
        raise SetupError("no ifnone entries found in %s, the filter needs review" % stdcell)
    path = os.path.join(build, "sg13g2_stdcell_icarus.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path, count


def flop_cells(cell_text):
    """Names and outputs of every flop in the cell models."""
    flops = {}
    for match in re.finditer(r"module\s+(sg13g2_\w+)\s*\(([^)]*)\);(.*?)endmodule", cell_text, re.S):
        name, body = match.group(1), match.group(3)
        if re.search(r"\bihp_dff", body):
            outputs = re.search(r"output\s+([^;]*);", body).group(1)
            flops[name] = [port.strip() for port in outputs.split(",")]
        elif re.search(r"\bihp_latch", body) and "GCLK" not in match.group(2):
            flops[name] = None
    return flops


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\(", re.M)


def plant_fault(netlist, build):
    """Copy of the netlist in which the flop behind FAULT_PORT never resets."""
    text = open(netlist).read()
    pad = re.search(r"\.c2p\(([^)]*)\),\s*\.pad\(%s\)" % re.escape(FAULT_PORT), text)
    if not pad:
        raise SetupError("no output pad drives %s" % FAULT_PORT)
    net = pad.group(1).strip()

    # A routed netlist may have buffers between the flop and the pad
    for _ in range(8):
        flop = re.search(r"(sg13g2_s?df\w+\s+\S+\s*\((?:(?!\);).)*?\.Q\(%s\s*\)(?:(?!\);).)*?)"
                         r"\.RESET_B\([^)]*\)" % re.escape(net), text, re.S)
        if flop:
            break
        buffer = re.search(r"sg13g2_buf_\w+\s+\S+\s*\(\.A\(([^)]*)\),\s*\.X\(%s\s*\)\)" % re.escape(net), text)
        if not buffer:
            break
        net = buffer.group(1).strip()
    if not flop:
        raise SetupError("no flop with a reset drives %s" % net)
    text = text[:flop.start()] + flop.group(1) + ".RESET_B(1'b1)" + text[flop.end():]
    path = os.path.join(build, "bsf_chip_fault.v")
    with open(path, "w") as handle:
        handle.write(text)
    print("fault: reset of the flop behind %s (net %s) tied high in %s" % (FAULT_PORT, net, path))
    return path


def flop_delays(netlist, flops, build):
    """SDF of one clock-to-Q delay, and an include that annotates each flop.

    Icarus splits an SDF instance path at every dot, also inside an escaped
    name, so each flop is annotated from its own scope instead."""
    sdf = os.path.join(build, "flop_delay_%s.sdf")
    used = {}
    lines = []
    latches = []
    for match in INSTANCE.finditer(open(netlist).read()):
        cell, instance = match.group(1), match.group(2).strip()
        if cell not in flops:
            continue
        # The scan lockup latch sits on the shift path alone, which scan_en
        # holds off here, so it keeps the model's zero delay
        if flops[cell] is None:
            latches.append(instance)
            continue
        used[cell] = used.get(cell, 0) + 1
        lines.append('    $sdf_annotate("%s", reset_x_tb.dut.%s );' % (sdf % cell, instance))
    if not lines:
        raise SetupError("no flops found in %s" % netlist)
    if latches:
        print("latches at zero delay: %s" % " ".join(latches))

    for cell in used:
        paths = "".join("      (IOPATH (posedge CLK) %s (%g) (%g))\n" % (port, FLOP_DELAY_NS, FLOP_DELAY_NS)
                        for port in flops[cell])
        with open(sdf % cell, "w") as handle:
            handle.write('(DELAYFILE\n  (SDFVERSION "3.0")\n  (TIMESCALE 1ns)\n'
                         '  (CELL (CELLTYPE "%s") (INSTANCE)\n    (DELAY (ABSOLUTE\n%s    ))))\n'
                         % (cell, paths))
    with open(os.path.join(build, "flop_delays.vh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return used


# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

def translate_rtl(design, build, limit):
    """The RTL as Verilog-2005 after process lowering only.

    Icarus does not parse every construct the RTL uses (unpacked array
    parameters, default assignment patterns), so the flow's own front end
    elaborates it. Assertions are removed because they fire on the unknown
    state before reset."""
    pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    libraries = [os.path.join(pdk, "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
                 os.path.join(pdk, "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib")]
    libraries += [os.path.join(pdk, "sg13g2_sram/lib/%s_slow_1p08V_125C.lib" % name)
                  for name in design["macros"]]
    files = [need(os.path.join(ROOT, path)) for path in design["files"]]
    output = os.path.join(build, "bsf_chip_rtl.v")
    script = ["read_liberty -lib %s" % need(path) for path in libraries]
    script += ["read_slang -D SYNTHESIS --top %s %s" % (design["top"], " ".join(files)),
               "hierarchy -check -top %s" % design["top"],
               "proc", "bwmuxmap", "chformal -remove", "opt_clean",
               "write_verilog -noattr %s" % output]
    if os.path.exists(output):
        os.remove(output)
    log = os.path.join(build, "translate.log")
    code, seconds = run(["yosys", "-q", "-p", "; ".join(script)], log, limit)
    if code != 0 or not os.path.isfile(output):
        raise SetupError("RTL translation failed (exit %d), see %s" % (code, log))
    print("translate: %.1f s, %s" % (seconds, output))
    return output


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def run(command, log, limit):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise SetupError("time-out after %d s: %s" % (limit, " ".join(command[:2])))
    return result.returncode, time.time() - start


def judge(log, code):
    """The run passes only on its own PASS line, exit 0 and no SDF message."""
    lines = open(log, errors="replace").read().splitlines()
    fails = [line for line in lines if line.startswith("RESET_X FAIL")]
    passes = [line for line in lines if line.strip() == "RESET_X PASS"]
    sdf = [line for line in lines if line.startswith("SDF ")]
    if fails:
        return False, fails[0]
    if sdf:
        return False, "RESET_X FAIL annotation: %s" % sdf[0]
    if code != 0 or len(passes) != 1:
        tail = lines[-1] if lines else "empty log"
        return False, "RESET_X FAIL simulator exit %d without a verdict (%s)" % (code, tail)
    return True, "RESET_X PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", choices=["netlist", "rtl"], required=True)
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/synth/bsf_chip.v"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/reset_x"))
    parser.add_argument("--fault", action="store_true",
                        help="tie the reset of the %s flop high in a copy of the netlist" % FAULT_PORT)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    build = os.path.join(os.path.abspath(args.build), args.target + ("_fault" if args.fault else ""))
    os.makedirs(build, exist_ok=True)
    label = "%s%s" % (args.target, " with fault" if args.fault else "")

    try:
        design = json.load(open(need(os.path.join(ROOT, "design.json"))))
        kit = kit_paths(design["macros"])
        cells, removed = icarus_cells(kit["stdcell"], build)
        print("cells: %d edge-sensitive ifnone paths left out in %s" % (removed, cells))
        models = [cells, kit["udp"], kit["io"], need(PAD_CELLS)] + kit["sram"]

        # Sources
        defines = []
        if args.target == "netlist":
            netlist = need(os.path.abspath(args.netlist))
            if args.fault:
                netlist = plant_fault(netlist, build)
            used = flop_delays(netlist, flop_cells(open(cells).read()), build)
            print("delays: %g ns clock-to-Q on %s" % (FLOP_DELAY_NS,
                  ", ".join("%d %s" % (count, cell) for cell, count in sorted(used.items()))))
            sources = [netlist]
            defines = ["-DFLOP_DELAYS", "-I", build]
        else:
            if args.fault:
                raise SetupError("--fault applies to the netlist only")
            sources = [translate_rtl(design, build, args.timeout)]

        # Compile
        simulation = os.path.join(build, "reset_x.vvp")
        if os.path.exists(simulation):
            os.remove(simulation)
        command = (["iverilog", "-g2012", "-gspecify", "-o", simulation, "-s", "reset_x_tb"]
                   + defines + [need(BENCH)] + sources + models)
        code, seconds = run(command, os.path.join(build, "compile.log"), args.timeout)
        if code != 0 or not os.path.isfile(simulation):
            lines = open(os.path.join(build, "compile.log"), errors="replace").read().splitlines()
            tail = [line for line in lines if "warning:" not in line][-5:]
            raise SetupError("compile error (exit %d): %s" % (code, " | ".join(tail)))
        print("compile: %.1f s, log %s" % (seconds, os.path.join(build, "compile.log")))

        # Simulate
        log = os.path.join(build, "reset_x.log")
        code, seconds = run(["vvp", "-n", simulation], log, args.timeout)
        print("simulate: %.1f s, log %s" % (seconds, log))
    except SetupError as error:
        print("RESET_X FAIL %s: %s" % (label, error))
        return 2

    passed, verdict = judge(log, code)
    for line in open(log, errors="replace"):
        if line.startswith("RESET_X ") and not line.startswith(("RESET_X PASS", "RESET_X FAIL")):
            print(line.rstrip())
    print("%s (%s)" % (verdict, label))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
