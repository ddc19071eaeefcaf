#!/usr/bin/env python3
# ==============================================================================
# release_job_check.py    The release run's memory pool, on short stand-in jobs
# ==============================================================================
#
# Runs scripts/release_job.py on jobs that only sleep, in a pool of 4 tokens
# that grows to 6 once a marker file exists, and checks that:
#   - a job takes its three-token share and its thread count before the pool
#     has grown,
#   - once it has grown, a job takes its five-token share and the larger
#     thread count,
#   - two jobs that take five tokens in the grown pool of six never run at
#     once, and each runs at the larger thread count,
#   - a share larger than the pool stops the job before it runs.
# --fault no_growth gives the jobs a marker that never appears, which the
# second and third checks must catch. Prints one PASS or MISS line a check
# and exits 1 on any miss.

import argparse
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
RELEASE_JOB = os.path.join(HERE, "release_job.py")


def job(folder, name, marker, seconds, tokens=3, wide=5):
    """Starts one stand-in job, which writes its thread count and its start
    and end times to NAME.out."""
    out = os.path.join(folder, name + ".out")
    command = [sys.executable, RELEASE_JOB, "--name", name, "--log", os.path.join(folder, "memory.log"),
               "--pool", "4", "--pool-dir", os.path.join(folder, "pool"), "--grown-pool", "6",
               "--grown-after", marker, "--tokens", str(tokens), "--threads", "1",
               "--wide-tokens", str(wide), "--wide-threads", "2", "--",
               "sh", "-c", "echo threads=@THREADS@ start=$(date +%%s.%%N) > %s; sleep %d; "
               "echo end=$(date +%%s.%%N) >> %s" % (out, seconds, out)]
    return subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)


def read(folder, name):
    """Thread count, start and end of a finished stand-in job."""
    fields = {}
    with open(os.path.join(folder, name + ".out")) as handle:
        for word in handle.read().split():
            key, value = word.split("=")
            fields[key] = value
    return int(fields["threads"]), float(fields["start"]), float(fields["end"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="working folder, emptied first")
    parser.add_argument("--fault", choices=["no_growth"], default=None)
    arguments = parser.parse_args()
    folder = arguments.out
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    marker = os.path.join(folder, "pool", "serial_path_ended")
    given = marker + ".never" if arguments.fault == "no_growth" else marker
    misses = 0

    def result(ok, text):
        nonlocal misses
        print("%s %s" % ("PASS" if ok else "MISS", text))
        misses += 0 if ok else 1

    first = job(folder, "before", given, 1)
    first.wait()
    threads = read(folder, "before")[0] if first.returncode == 0 else None
    result(first.returncode == 0 and threads == 1,
           "before growth: three-token share at 1 thread (status %s, threads %s)" % (first.returncode, threads))

    os.makedirs(os.path.dirname(marker), exist_ok=True)
    open(marker, "w").close()
    second = job(folder, "after", given, 1)
    second.wait()
    threads = read(folder, "after")[0] if second.returncode == 0 else None
    result(second.returncode == 0 and threads == 2,
           "after growth: five-token share at 2 threads (status %s, threads %s)" % (second.returncode, threads))

    one = job(folder, "wide_a", given, 3)
    time.sleep(1)
    two = job(folder, "wide_b", given, 1)
    deadline = time.time() + 60
    while time.time() < deadline and (one.poll() is None or two.poll() is None):
        time.sleep(0.5)
    for process in (one, two):
        if process.poll() is None:
            process.kill()
    if one.returncode == 0 and two.returncode == 0:
        runs = [read(folder, "wide_a"), read(folder, "wide_b")]
        spans = sorted(run[1:] for run in runs)
        apart = spans[1][0] >= spans[0][1]
        threads = [run[0] for run in runs]
        result(apart and threads == [2, 2],
               "two five-token jobs in a pool of six ran one after the other (threads %s)" % threads)
    else:
        result(False, "two five-token jobs in a pool of six: status %s and %s" % (one.returncode, two.returncode))

    over = job(folder, "over", given, 1, tokens=7, wide=7)
    over.wait()
    message = over.stderr.read()
    ran = os.path.exists(os.path.join(folder, "over.out"))
    result(over.returncode != 0 and not ran and "tokens asked of a pool" in message,
           "a share of 7 in a pool of 4 stopped before the job ran (status %s)" % over.returncode)

    print("RELEASE JOB %s (%d misses)" % ("PASS" if misses == 0 else "FAIL", misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
