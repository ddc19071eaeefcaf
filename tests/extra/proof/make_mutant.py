#!/usr/bin/env python3
# ==============================================================================
# make_mutant.py    Mutated RTL copies for the flag proofs
# ==============================================================================

import argparse
import os
import sys

sys.dont_write_bytecode = True

# ------------------------------------------------------------------------------
# Mutations
# ------------------------------------------------------------------------------

LOADER_FLAG = (
    "          if (slot || profile_end) begin\n"
    "            set_b_empty[s] <= !slot;\n"
    "          end\n"
)

# The loader mutants change set 1's flag only. The hold mutant is the
# sign-off's: its hold path is forced to 0 when slot A is stored without a
# profile end. The completion mutant clears the flag as the set completes.
# The control mutant reads the flag of the set in use, not of the next set.
MUTATIONS = {
    "loader_hold": {
        "file":    "spectrum_loader.sv",
        "module":  ("spectrum_loader", "spectrum_loader_mutated"),
        "find":    LOADER_FLAG,
        "replace": LOADER_FLAG.replace(
                       "          end\n",
                       "          end else if (s == 1) begin\n"
                       "            set_b_empty[s] <= 1'b0;\n"
                       "          end\n"),
    },
    "loader_complete": {
        "file":    "spectrum_loader.sv",
        "module":  ("spectrum_loader", "spectrum_loader_mutated"),
        "find":    "            set_b_empty[s] <= !slot;\n",
        "replace": "            set_b_empty[s] <= (s == 1) ? 1'b0 : !slot;\n",
    },
    "control_current": {
        "file":    "fit_control.sv",
        "module":  None,
        "find":    "        b_present     <= !set_b_empty[next_set];\n",
        "replace": "        b_present     <= !set_b_empty[cur_set];\n",
    },
}


def stop(text):
    raise SystemExit("make_mutant.py: %s" % text)


# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------

def mutate(source, name):
    mutation = MUTATIONS[name]
    path = os.path.join(source, mutation["file"])
    with open(path) as handle:
        text = handle.read()

    found = text.count(mutation["find"])
    if found != 1:
        stop("%s: the line to change occurs %d times in %s" % (name, found, path))
    text = text.replace(mutation["find"], mutation["replace"])

    if mutation["module"]:
        old, new = mutation["module"]
        header = "module %s (" % old
        if text.count(header) != 1:
            stop("%s: no single 'module %s' in %s" % (name, old, path))
        text = text.replace(header, "module %s (" % new)

    return text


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
