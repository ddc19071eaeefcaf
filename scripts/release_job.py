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


def try_take(folder, size, tokens):
    """Takes `tokens` of the first `size` lock files of the pool, or none."""
    held = []
    for index in range(size):
        handle = open(os.path.join(folder, "token_%02d" % index), "w")
        try:
            fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            handle.close()
            continue
        held.append(handle)
        if len(held) == tokens:
            return held
    for handle in held:
        handle.close()
    return []


def take_tokens(folder, pool, tokens, name, grown=0, grown_after=None, wide=0):
    """Blocks until the job holds its share of the pool's lock files, one a
    GB of its measured peak, and returns their handles and the share taken.
    Once the file grown_after exists, the pool has `grown` tokens, and a job
    with a wide share takes that one first where it is free."""
    os.makedirs(folder, exist_ok=True)
    if tokens > pool:
        raise SystemExit("release_job %s: %d tokens asked of a pool of %d" % (name, tokens, pool))
    if wide and wide > max(grown, pool):
        raise SystemExit("release_job %s: %d wide tokens asked of a pool of %d" % (name, wide, max(grown, pool)))
    waited = time.time()
    while True:
        is_grown = bool(grown_after) and grown > pool and os.path.exists(grown_after)
        size = grown if is_grown else pool
        shares = [wide, tokens] if wide and is_grown else [tokens]
        for share in shares:
            held = try_take(folder, size, share)
            if held:
                print("release_job %s: %d of %d tokens after %.0f s" % (name, share, size, time.time() - waited),
                      flush=True)
                return held, share
        time.sleep(SAMPLE_SECONDS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True, help="memory record, one line a job")
    parser.add_argument("--tokens", type=int, default=0, help="GB of the pool the job holds; 0: run at once")
    parser.add_argument("--pool", type=int, default=0, help="GB that the jobs in the pool share")
    parser.add_argument("--pool-dir", default="build/memory_pool")
    parser.add_argument("--grown-pool", type=int, default=0, help="GB of the pool once --grown-after exists")
    parser.add_argument("--grown-after", default=None, help="file whose presence grows the pool")
    parser.add_argument("--threads", type=int, default=0, help="replaces @THREADS@ in the command")
    parser.add_argument("--wide-tokens", type=int, default=0, help="larger share, taken first in a grown pool")
    parser.add_argument("--wide-threads", type=int, default=0, help="replaces @THREADS@ with the larger share")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        print("release_job: no command", file=sys.stderr)
        return 2

    held, share = take_tokens(arguments.pool_dir, arguments.pool, arguments.tokens, arguments.name,
                              arguments.grown_pool, arguments.grown_after, arguments.wide_tokens) \
        if arguments.tokens > 0 else ([], 0)
    threads = arguments.wide_threads if arguments.wide_tokens and share == arguments.wide_tokens \
        else arguments.threads
    if any("@THREADS@" in word for word in command):
        if threads <= 0:
            print("release_job %s: @THREADS@ in the command and no thread count" % arguments.name, file=sys.stderr)
            return 2
        command = [word.replace("@THREADS@", str(threads)) for word in command]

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

    shared = ", %d tokens, %d threads" % (share, threads) if share and threads else ""
    line = "MEMORY %-26s peak %6.1f GB at %6.0f s of %6.0f s, status %d%s (largest: %s)" % (
        arguments.name, peak / 1048576.0, peak_at, time.time() - start, status, shared, peak_tools)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.log)), exist_ok=True)
    with open(arguments.log, "a") as handle:
        handle.write(line + "\n")
    print(line, flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
