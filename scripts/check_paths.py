#!/usr/bin/env python3
# ==============================================================================
# check_paths.py    Tracked paths: printable names in known folders
# ==============================================================================

import argparse
import subprocess
import sys

FOLDERS = (".ci", "constraints", "doc", "eco", "flow", "flow_l2", "l2", "model", "rtl", "runs",
           "scripts", "signoff", "tb", "tests")
ROOT_FILES = (".gitignore", "Makefile", "README.md", "design.json", "design_133b.json",
              "design_133m.json", "design_133c.json", "design_l2.json")


def problem(path):
    if not path:
        return "empty name"
    if any(byte < 0x21 or byte > 0x7e for byte in path):
        return "unprintable or non-ASCII byte"
    name = path.decode("ascii")
    if "/" not in name:
        return None if name in ROOT_FILES else "file at the root that the project does not know"
    if name.split("/", 1)[0] not in FOLDERS:
        return "folder that the project does not know"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", help="NUL-separated paths in place of git ls-files -z")
    args = parser.parse_args()

    if args.list:
        with open(args.list, "rb") as stream:
            listing = stream.read()
    else:
        result = subprocess.run(["git", "ls-files", "-z"], capture_output=True)
        if result.returncode != 0:
            print("ERROR git ls-files: %s" % result.stderr.decode(errors="replace").strip())
            return 2
        listing = result.stdout
    paths = [path for path in listing.split(b"\0") if path]
    if not paths:
        print("ERROR no tracked paths")
        return 2

    misses = [(path, problem(path)) for path in paths]
    misses = [(path, reason) for path, reason in misses if reason]
    for path, reason in misses:
        print("MISS %r: %s" % (path, reason))
    print("PATHS %d tracked, %d misses" % (len(paths), len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
