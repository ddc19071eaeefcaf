#!/usr/bin/env python3
# ==============================================================================
# mutants.py    Mutants of the r133b changes against the benches
# ==============================================================================

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tb"))
sys.dont_write_bytecode = True

from run_bench import verdict  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
FIELDS = {"name", "file", "find", "replace", "why"}


def stop(message):
    print("ERROR mutants: %s" % message)
    sys.exit(2)


# ==============================================================================
# Inputs
# ==============================================================================

def read_list(path):
    """Mutants of the list, each with its edits as (find, replace) pairs."""
    if not os.path.isfile(path):
        stop("no mutant list at %s" % path)
    with open(path, "rb") as handle:
        try:
            table = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            stop("%s: %s" % (path, error))
    mutants = table.get("mutant", [])
    if not mutants or set(table) != {"mutant"}:
        stop("%s holds no [[mutant]] tables, or other tables too" % path)

    names = set()
    for mutant in mutants:
        if set(mutant) != FIELDS:
            stop("mutant %s: fields %s, expected %s" % (
                mutant.get("name", "?"), sorted(mutant), sorted(FIELDS)))
        finds, replaces = mutant["find"], mutant["replace"]
        if isinstance(finds, str):
            finds, replaces = [finds], [replaces]
        if len(finds) != len(replaces) or finds == replaces:
            stop("mutant %s: find and replace do not pair up" % mutant["name"])
        if mutant["name"] in names:
            stop("mutant %s named twice" % mutant["name"])
        names.add(mutant["name"])
        mutant["edits"] = list(zip(finds, replaces))
    return mutants


def read_design(path, source):
    """RTL files below the source folder, bench files, runs and clk_core period."""
    if not os.path.isfile(path):
        stop("no design file at %s" % path)
    design = json.load(open(path))
    rtl = os.path.join(source, "rtl") + os.sep
    files = design["files"]
    for name in files:
        if not name.startswith(rtl) or not os.path.isfile(name):
            stop("design file %s is not in %s" % (name, rtl))
    bench = design["bench"]["files"]
    macros = [os.path.join(KIT, "sg13g2_sram/verilog/%s.v" % macro) for macro in design["macros"]]
    models = [os.path.join(KIT, model) for model in KIT_MODELS] + macros
    for name in bench + models:
        if not os.path.isfile(name):
            stop("missing bench source %s" % name)
    return dict(files=files, bench=bench, models=models, top=design["bench"]["top"],
                runs=design["bench"]["plusargs"], period=design["clocks"][0]["period_ns"])


# ==============================================================================
# Benches
# ==============================================================================

def build_chip(design, rtl, folder, threads):
    """Chip bench on the RTL of one folder; the log's tail on failure."""
    files = [os.path.join(rtl, os.path.basename(name)) for name in design["files"]]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads),
               "--timescale", "1ns/1ps", "--x-initial", "unique", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", design["top"],
               "-Mdir", os.path.join(folder, "obj")] + files + design["bench"] + design["models"]
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    simulator = os.path.join(folder, "obj", "V" + design["top"])
    if result.returncode != 0 or not os.path.isfile(simulator):
        return None
    return simulator


def run_chip(design, simulator, folder, threads, limit):
    """Every run of the chip bench: {run name: result}, 'pass' when it passes."""
    def one(entry):
        name = ",".join(word.lstrip("+") for word in entry.split())
        command = [simulator] + entry.split() + ["+period_ns=%s" % design["period"]]
        try:
            run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=limit, cwd=ROOT)
            output, result = run.stdout, verdict(run.returncode, run.stdout.splitlines())
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode(errors="replace")
            result = "timed out"
        with open(os.path.join(folder, name.split(",")[0] + ".log"), "w") as log:
            log.write(output)
        return name.split(",")[0], result

    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        return dict(pool.map(one, design["runs"]))


def run_unit(source, rtl, folder, limit):
    """Status unit bench on the RTL of one folder: 'pass' or what went wrong."""
    command = ["make", "-C", os.path.join(source, "tests", "unit", "status"), "test",
               "RTL=" + os.path.abspath(rtl), "BUILD=" + os.path.abspath(os.path.join(folder, "unit"))]
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return "timed out"
    with open(os.path.join(folder, "unit.log"), "w") as log:
        log.write(run.stdout)
    if run.returncode == 0:
        return "pass"
    if "obj/Vstatus_tb] Error" in run.stdout:
        return "build failed"
    return "failed"


def check_folder(design, source, rtl, folder, args):
    """Both benches on one RTL folder: (chip results, unit result)."""
    os.makedirs(folder, exist_ok=True)
    simulator = build_chip(design, rtl, folder, args.threads)
    if simulator is None:
        return None, None
    chip = run_chip(design, simulator, folder, args.threads, args.limit)
    unit = run_unit(source, rtl, folder, args.limit)
    return chip, unit


# ==============================================================================
# Mutants
# ==============================================================================

def apply_mutant(mutant, source_rtl, rtl):
    """Copy of the RTL with the mutant's edits, each found exactly once."""
    if os.path.isdir(rtl):
        shutil.rmtree(rtl)
    shutil.copytree(source_rtl, rtl)
    path = os.path.join(rtl, mutant["file"])
    if not os.path.isfile(path):
        stop("mutant %s: no file %s" % (mutant["name"], mutant["file"]))
    text = open(path).read()
    for find, replace in mutant["edits"]:
        count = text.count(find)
        if count != 1:
            stop("mutant %s: text found %d times in %s: %r" % (mutant["name"], count,
                                                                mutant["file"], find))
        text = text.replace(find, replace)
    with open(path, "w") as handle:
        handle.write(text)


def describe(chip, unit):
    failed = [name for name, result in chip.items() if result != "pass"]
    runs = "%d of %d runs" % (len(failed), len(chip))
    if failed:
        runs += " (%s)" % ", ".join(failed)
    return "chip %s, unit %s" % (runs, unit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="TOML list of mutants")
    parser.add_argument("--design", required=True, help="design file of the revision")
    parser.add_argument("--source", required=True, help="patched copy with rtl, tb and tests")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--limit", type=float, default=120.0, help="seconds a run may take")
    args = parser.parse_args()

    mutants = read_list(args.list)
    design = read_design(args.design, args.source)
    source_rtl = os.path.join(args.source, "rtl")
    os.makedirs(args.out, exist_ok=True)

    # reference run
    start = time.time()
    chip, unit = check_folder(design, args.source, source_rtl, os.path.join(args.out, "reference"), args)
    if chip is None:
        stop("the chip bench does not build on %s" % source_rtl)
    print("%-35s %6.1f s  %s" % ("reference", time.time() - start, describe(chip, unit)), flush=True)
    if unit != "pass" or any(result != "pass" for result in chip.values()):
        stop("the reference RTL fails a bench, so no mutant can be judged")

    # mutants
    # Each mutant's build and unit bench are mostly serial, so mutants run
    # side by side, two threads each, and are reported in list order.
    def one(mutant):
        start = time.time()
        folder = os.path.join(args.out, mutant["name"])
        rtl = os.path.join(folder, "rtl")
        os.makedirs(folder, exist_ok=True)
        apply_mutant(mutant, source_rtl, rtl)
        chip, unit = check_folder(design, args.source, rtl, folder, mutant_args)
        return chip, unit, time.time() - start

    mutant_args = argparse.Namespace(**vars(args))
    mutant_args.threads = min(2, args.threads)
    workers = max(1, args.threads // mutant_args.threads)
    caught = 0
    survivors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        results = pool.map(one, mutants)
        for mutant in mutants:
            chip, unit, seconds = next(results)
            if chip is None or unit == "build failed":
                stop("mutant %s does not build, see %s" % (mutant["name"],
                                                           os.path.join(args.out, mutant["name"])))
            if unit != "pass" or any(result != "pass" for result in chip.values()):
                caught += 1
                word = "CAUGHT"
            else:
                survivors.append(mutant["name"])
                word = "SURVIVED"
            print("%-8s %-26s %6.1f s  %s" % (word, mutant["name"], seconds, describe(chip, unit)))
            sys.stdout.flush()

    print("MUTANTS %d of %d caught%s" % (caught, len(mutants),
                                         ", survivors " + " ".join(survivors) if survivors else ""))
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
