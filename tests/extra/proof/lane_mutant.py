#!/usr/bin/env python3
# ==============================================================================
# lane_mutant.py    Mutated lane copies for the sum-enable proof
# ==============================================================================

import argparse
import os
import sys

sys.dont_write_bytecode = True

# ------------------------------------------------------------------------------
# Mutations
# ------------------------------------------------------------------------------

SUM_ENABLE = "    assign sum_enable[q] = (phase == q) && stage_valid[8];\n"
SUM_NEXT = ("    assign sum_next[index] = (sum_first[FIRST_COPY[index]] ? 40'sd0 : value)"
            " + term[index];\n")

# The idle mutant is the sign-off's survivor 92, stage_valid[8] stuck at 1.
# The other two are planted faults that a pass's sums do show: every sum adds
# in all four cycles of a bin, or no first bin clears its sums.
MUTATIONS = {
    "idle_add": {
        "find":    SUM_ENABLE,
        "replace": SUM_ENABLE.replace("stage_valid[8]", "1'b1"),
    },
    "every_phase": {
        "find":    SUM_ENABLE,
        "replace": SUM_ENABLE.replace("(phase == q) && ", ""),
    },
    "no_clear": {
        "find":    SUM_NEXT,
        "replace": "    assign sum_next[index] = value + term[index];\n",
    },
}

HEADER = ("module eval_lane\n", "module eval_lane_mutated\n")


def stop(text):
    raise SystemExit("lane_mutant.py: %s" % text)


# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------

def mutate(source, name):
    mutation = MUTATIONS[name]
    path = os.path.join(source, "eval_lane.sv")
    with open(path) as handle:
        text = handle.read()

    for find in (mutation["find"], HEADER[0]):
        found = text.count(find)
        if found != 1:
            stop("%s: %r occurs %d times in %s" % (name, find.strip(), found, path))

    text = text.replace(mutation["find"], mutation["replace"])
    return text.replace(HEADER[0], HEADER[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--mutation", required=True, choices=sorted(MUTATIONS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = mutate(args.source, args.mutation)
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
