#!/usr/bin/env python3
# ==============================================================================
# clock_check.py    clk_core insertion delay and skew over all corners
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KINDS = ("register", "gate", "sram")

# Exit codes
PASS, MISS, CANNOT_RUN = 0, 1, 2

SPAN = re.compile(r"min (-?\d+\.\d+) (\S+) max (-?\d+\.\d+) (\S+)$")
SINKS = re.compile(r"registers (\d+) clock_gates (\d+) srams (\d+)$")


class CannotRun(Exception):
    pass


def parse_span(text, line):
    match = SPAN.match(text)
    if not match:
        raise CannotRun(f"unparsed line: {line}")
    return {"min": float(match[1]), "min_sink": match[2],
            "max": float(match[3]), "max_sink": match[4]}


def parse(log):
    figures = {"kinds": {}, "edges": {}}
    ended = False
    for line in log.splitlines():
        if re.match(r"(\[ERROR|Error)", line):
            raise CannotRun(f"tool error: {line}")
        if not line.startswith("clock_check "):
            continue
        if ended:
            raise CannotRun(f"unparsed line after the end: {line}")
        words = line.split(" ", 2)
        key = words[1]
        rest = words[2] if len(words) > 2 else ""
        if key == "error":
            raise CannotRun(rest)
        elif key in ("corner", "database", "parasitics", "derates", "tree_cells"):
            figures[key] = rest
        elif key == "other_loads":
            figures[key] = int(rest.split()[0])
        elif key == "sinks":
            match = SINKS.match(rest)
            if not match:
                raise CannotRun(f"unparsed line: {line}")
            figures["sinks"] = dict(zip(KINDS, map(int, match.groups())))
        elif key == "kind":
            kind, edge, span = rest.split(" ", 2)
            figures["kinds"][(kind, edge)] = parse_span(span, line)
        elif key == "edge":
            edge, span = rest.split(" ", 1)
            figures["edges"][edge] = parse_span(span, line)
        elif key == "slew":
            value, pin = rest.split(" ", 1)
            figures["slew"] = (float(value), pin)
        elif key == "end":
            ended = True
        else:
            raise CannotRun(f"unparsed line: {line}")

    if not ended:
        raise CannotRun("the run stopped before its end line")
    if "sinks" not in figures or set(figures["edges"]) != {"rise", "fall"} or "slew" not in figures:
        raise CannotRun("sink counts, edge figures or the clock pin slew are missing")
    for kind, count in figures["sinks"].items():
        if count == 0:
            raise CannotRun(f"no {kind} sinks found")
    return figures


def run_corner(corner, args, spef):
    log_path = args.out / f"{corner}.log"
    env = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DB=str(args.database),
               CLOCK_NOMINAL="0" if args.derated else "1")
    env.pop("CLOCK_SPEF", None)
    env["CLOCK_SINKS"] = str(Path(args.out) / f"{corner}_sinks.csv")
    if spef:
        env["CLOCK_SPEF"] = str(spef)
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads),
               str(ROOT / "scripts" / "clock_check.tcl")]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True,
                                timeout=args.timeout)
    except FileNotFoundError:
        raise CannotRun("openroad not found")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{corner}: openroad ran past {args.timeout} s")
    log_path.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise CannotRun(f"{corner}: openroad exit {result.returncode}: {' | '.join(tail)}")
    return parse(result.stdout + result.stderr)


def judge(corner, figures, args):
    misses = []
    for edge in ("rise", "fall"):
        span = figures["edges"][edge]

        # Skew counts the sinks of the tree: register and SRAM clock pins. A
        # clock gate's own clock pin is a node inside the tree, timed by the
        # gating check, so its span is only printed.
        sinks = [figures["kinds"].get((kind, edge)) for kind in ("register", "sram")]
        if any(sink is None for sink in sinks):
            raise CannotRun(f"{corner}: no register or SRAM span for the {edge} edge")
        skew = max(sink["max"] for sink in sinks) - min(sink["min"] for sink in sinks)
        span["skew"] = skew
        if span["max"] > args.insertion_limit:
            misses.append(f"MISS {corner} {edge} insertion {span['max']:.3f} ns > "
                          f"{args.insertion_limit:.3f} ns at {span['max_sink']}")
        if skew > args.skew_limit:
            misses.append(f"MISS {corner} {edge} skew {skew:.3f} ns > {args.skew_limit:.3f} ns "
                          f"over register and SRAM clock pins")
    return misses


def print_tables(results, args):
    first = next(iter(results.values()))
    derates = "the constraints' OCV derates" if first["derates"] == "sdc" else "no OCV derates"
    print(f"clk_core tree of {args.database}, {derates}")
    print(f"Limits: insertion {args.insertion_limit:.3f} ns, skew {args.skew_limit:.3f} ns\n")

    print(f"{'Corner':<7} {'Parasitics':<11} {'Registers':>9} {'Gates':>6} {'SRAMs':>6}  "
          f"{'Edge':<5} {'Min ns':>7} {'Max ns':>7} {'Skew ns':>8}  Result")
    for corner, figures in results.items():
        sinks = figures["sinks"]
        parasitics = figures["parasitics"].split()[0]
        for index, edge in enumerate(("rise", "fall")):
            span = figures["edges"][edge]
            if index == 0:
                lead = (f"{corner:<7} {parasitics:<11} {sinks['register']:>9} "
                        f"{sinks['gate']:>6} {sinks['sram']:>6}")
                result = "PASS" if not figures["misses"] else "FAIL"
            else:
                lead = " " * 43
                result = ""
            print(f"{lead}  {edge:<5} {span['min']:>7.3f} {span['max']:>7.3f} "
                  f"{span['skew']:>8.3f}  {result}")

    print("\nSinks at both ends")
    for corner, figures in results.items():
        for edge in ("rise", "fall"):
            span = figures["edges"][edge]
            print(f"  {corner:<5} {edge:<5} min {span['min_sink']}")
            print(f"  {corner:<5} {edge:<5} max {span['max_sink']}")

    print("\nBy sink kind")
    print(f"{'Corner':<7} {'Edge':<5} {'Kind':<9} {'Min ns':>7} {'Max ns':>7} {'Span ns':>8}")
    for corner, figures in results.items():
        for edge in ("rise", "fall"):
            for kind in KINDS:
                span = figures["kinds"].get((kind, edge))
                if span is None:
                    continue
                print(f"{corner:<7} {edge:<5} {kind:<9} {span['min']:>7.3f} {span['max']:>7.3f} "
                      f"{span['max'] - span['min']:>8.3f}")

    print("\nWorst clock pin slew")
    for corner, figures in results.items():
        value, pin = figures["slew"]
        print(f"  {corner:<5} {value:.3f} ns at {pin}")

    print("")
    for corner, figures in results.items():
        if figures["parasitics"] == "placement":
            print(f"NOTE {corner}: no SPEF given, placement parasitics estimated")
        if figures.get("other_loads"):
            print(f"NOTE {corner}: {figures['other_loads']} clock loads that are no sink")


def main():
    parser = argparse.ArgumentParser(description="clk_core insertion delay and skew per corner")
    parser.add_argument("database", nargs="?", type=Path,
                        default=ROOT / "build/flow/cts/bsf_chip.odb")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--insertion-limit", type=float, default=3.5)
    parser.add_argument("--skew-limit", type=float, default=0.6)
    parser.add_argument("--derated", action="store_true",
                        help="keep the constraints' OCV derates, which the timing checks apply")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", type=Path, default=ROOT / "build/clock_check")
    args = parser.parse_args()

    try:
        spefs = {}
        for item in args.spef:
            corner, _, path = item.partition("=")
            if not path:
                raise CannotRun(f"--spef {item} is not CORNER=FILE")
            if not Path(path).is_file():
                raise CannotRun(f"no SPEF {path}")
            spefs[corner] = Path(path).resolve()
        unknown = set(spefs) - set(args.corners.split(","))
        if unknown:
            raise CannotRun(f"SPEF given for a corner not checked: {', '.join(sorted(unknown))}")
        if not args.database.is_file():
            raise CannotRun(f"no database {args.database}")
        args.database = args.database.resolve()
        args.out.mkdir(parents=True, exist_ok=True)

        results = {}
        for corner in args.corners.split(","):
            figures = run_corner(corner, args, spefs.get(corner))
            if figures["corner"] != corner:
                raise CannotRun(f"{corner}: the run reports corner {figures['corner']}")
            figures["misses"] = judge(corner, figures, args)
            results[corner] = figures
    except CannotRun as error:
        print(f"ERROR clock check cannot run: {error}")
        return CANNOT_RUN

    print_tables(results, args)
    misses = [miss for figures in results.values() for miss in figures["misses"]]
    for miss in misses:
        print(miss)
    failed = [corner for corner, figures in results.items() if figures["misses"]]
    if failed:
        print(f"clock check FAIL at {', '.join(failed)}")
        return MISS
    print(f"clock check PASS at {', '.join(results)}")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
