#!/usr/bin/env python3
# ==============================================================================
# release_job.py    Runs a release job in its memory share, recording its peak
# ==============================================================================

import argparse
import fcntl
import os
import subprocess
import sys
import time

SAMPLE_SECONDS = 5


def descendants(root):
    """Process ids below root, from each process's parent field."""
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open("/proc/%s/stat" % entry) as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    found, queue = [], [root]
    while queue:
        pid = queue.pop()
        found.append(pid)
        queue.extend(children.get(pid, []))
    return found


def resident_kb(pids):
    """Proportional resident and swapped memory of each process, in kB, so
    that pages that several processes share count once."""
    used = {}
    for pid in pids:
        try:
            with open("/proc/%d/smaps_rollup" % pid) as handle:
                kb = sum(int(line.split()[1]) for line in handle if line.startswith(("Pss:", "SwapPss:")))
            with open("/proc/%d/comm" % pid) as handle:
                used[pid] = (kb, handle.read().strip())
        except OSError:
            continue
    return used


def take_tokens(folder, pool, tokens, name):
    """Blocks until the job holds `tokens` of the pool's lock files, one a
    GB of its measured peak, and returns their handles."""
    os.makedirs(folder, exist_ok=True)
    if tokens > pool:
        raise SystemExit("release_job %s: %d tokens asked of a pool of %d" % (name, tokens, pool))
    waited = time.time()
    while True:
        held = []
        for index in range(pool):
            handle = open(os.path.join(folder, "token_%02d" % index), "w")
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
            except BlockingIOError:
                handle.close()
                continue
            held.append(handle)
            if len(held) == tokens:
                print("release_job %s: %d of %d tokens after %.0f s" % (name, tokens, pool, time.time() - waited),
                      flush=True)
                return held
        for handle in held:
            handle.close()
        time.sleep(SAMPLE_SECONDS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True, help="memory record, one line a job")
    parser.add_argument("--tokens", type=int, default=0, help="GB of the pool the job holds; 0: run at once")
    parser.add_argument("--pool", type=int, default=0, help="GB that the jobs in the pool share")
    parser.add_argument("--pool-dir", default="build/memory_pool")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        print("release_job: no command", file=sys.stderr)
        return 2

    held = take_tokens(arguments.pool_dir, arguments.pool, arguments.tokens, arguments.name) \
        if arguments.tokens > 0 else []

    start = time.time()
    process = subprocess.Popen(command)
    peak, peak_at, peak_tools = 0, 0.0, ""
    while process.poll() is None:
        used = resident_kb(descendants(process.pid))
        total = sum(kb for kb, _ in used.values())
        if total > peak:
            peak, peak_at = total, time.time() - start
            largest = sorted(used.values(), reverse=True)[:3]
            peak_tools = ", ".join("%s %.1f" % (name, kb / 1048576.0) for kb, name in largest)
        time.sleep(SAMPLE_SECONDS)
    status = process.returncode
    for handle in held:
        handle.close()

    line = "MEMORY %-26s peak %6.1f GB at %6.0f s of %6.0f s, status %d (largest: %s)" % (
        arguments.name, peak / 1048576.0, peak_at, time.time() - start, status, peak_tools)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.log)), exist_ok=True)
    with open(arguments.log, "a") as handle:
        handle.write(line + "\n")
    print(line, flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
