Run closure_8: the one-lane release run of aee379b, stopped, and its schedule mended
===================================================================================

The run is ``make signoff`` in a fresh clone of commit aee379b (then the
release commit of release 2.0) beside the project's checkout, with build/
linked to an empty folder under /var/cache, alone on the machine's 15
cores, with no swap (47 GB of memory). It started at 23:45:31 UTC, at the
start of the session, under the memory schedule of run memory_1: a 34 GB
pool of tokens for two sign-offs at three threads, and 6 GB kept for the
serial ECO path, in a budget of 40 GB.

What failed
-----------

The first lines of the log, in the run's first second:

.. code-block:: text

   release schedule: pool 34 GB for two sign-offs of 17, checks of 2 and function checks of 8, serial path 6 GB, budget 40 GB
   eco: no base database in build/flow/final
   make[1]: *** [eco/eco.mk:36: build/r133/base.sha] Error 1

The schedule of run memory_1 made ``make signoff`` start every release job
in one make at once, and r133's sign-off job waits only for r133. r133's
first ECO step reads the base's final database in place and never builds
it (eco/eco.mk: a missing base stops the first step, which run closure_4
made so), so it stopped at once while the base's flow had just started.
With ``-k``, make then left out every job that needs r133: the ECO steps
of r133, r133b, r133s and r133m, their four sign-offs and their own checks.
Release 1.2's ``make signoff`` (commit 21a4c11, run closure_7) built the
flow and views before it started the jobs; the schedule of run memory_1
dropped that order, and memory_1 measured each job on a finished build, so
no run had tried the whole target since.

What ran
--------

The base's flow ran to its GDS at eight threads, as it does in every
release run:

=================  ==========  =================
Stage              Ended       Time from start
=================  ==========  =================
synth              23:46:07    0:36
floorplan, pdn     23:46:31    1:00
place_global       23:48:31    3:00
place_detail       23:49:11    3:40
cts                23:51:17    5:46
groute             23:53:35    8:04
route              00:11:22    25:51
eco                00:30:57    45:26
routed             00:31:57    46:26
close_1            00:49:49    64:18
final (close_2)    00:52:57    67:26
views              00:53:44    68:13
gds                00:57:12    71:41
=================  ==========  =================

Its netlists and DEFs are byte for byte those of release 1.2's run (the
build of run closure_7), by ``sha256sum -c`` on that build's hashes:

.. code-block:: text

   build/flow/synth/bsf_chip.v: OK
   build/flow/routed/bsf_chip.def: OK
   build/flow/final/bsf_chip.v: OK
   build/flow/final/bsf_chip.def: OK

r133m's function checks and the base's own checks passed, with their
memory records:

.. code-block:: text

   MEMORY r133m-function-release     peak    1.9 GB at    191 s of    387 s, status 0 (largest: cc1plus 0.2, cc1plus 0.1, cc1plus 0.1)
   MEMORY own-checks-base            peak    2.0 GB at     75 s of    477 s, status 0 (largest: verilator_bin 0.9, python3 0.3, cc1plus 0.2)

The base's sign-off started at 00:57 and was stopped at 01:13, 16 minutes
in, with no verdict, since the run could no longer serve as the release
run: nothing of r133 to r133m would have been made.

The schedule mended
-------------------

Commit fc02c78 changes ``make signoff`` so that it runs in two phases:
first the base's flow and views, with r133m's function checks beside them
(``release-base``), and then the jobs, each waiting for its database and
its share as before (``release-jobs``). The ECO steps then find the base's
database, as in release 1.2's run.

The same commit lets the pool grow once the serial path has ended. A job
of the jobs' phase, ``release-serial-end``, waits for r133m's ECO and
leaves a marker in the pool's folder. From then on the pool has the whole
budget of 40 GB, since no ECO session runs any more, and a sign-off that
starts then takes 21 tokens and runs at five threads where they are free
(20.8 GB measured alone in run memory_1), else 17 tokens at three threads.
Two at five threads (42 GB) never fit, one at five beside one at three (38
GB) does. r133m's function checks get 2 tokens for their measured 1.9 GB.
``make release-schedule`` checks the new shares against the measured peaks
and the budget; its bad target now also fails on a five-thread share under
20.8 GB and on two five-thread sign-offs in the budget. ``make
release-job-check`` runs scripts/release_job.py on stand-in jobs that only
sleep, in a pool of 4 that grows to 6: the three-token share before the
pool grows, the five-token share and its thread count after, two
five-token jobs kept apart, and a share over the pool refused. Its bad
target gives the jobs a marker that never appears and fails on the two
checks after growth:

.. code-block:: text

   PASS before growth: three-token share at 1 thread (status 0, threads 1)
   MISS after growth: five-token share at 2 threads (status 0, threads 1)
   MISS two five-token jobs in a pool of six ran one after the other (threads [1, 1])
   PASS a share of 7 in a pool of 4 stopped before the job ran (status 1)
   RELEASE JOB FAIL (2 misses)

``make -n release-signoff-r133m`` with the pool in a scratch folder runs the
job for real and its sub-make as a dry run: it took 17 of 34 tokens and
gave ``signoff run signoff/bsf_chip_133m.toml -j 3``, and with the
marker in place 21 of 40 tokens and ``-j 5``.

Both checks and the schedule checks are now in ``make ci`` (about 22 s
each for the stand-in checks, run alone).

Estimate
--------

With the base's flow at 72 min (this run), the ECO steps' times of run
closure_7 (r133 25 min, r133b 16, r133s 11, r133m 21; databases ready at
97, 113, 124 and 144 min) and the sign-off times of run memory_1 (94 min at
three threads, 65 at five, each alone), the schedule gives:

==============================  ===============  =========
Job                             Start, end       Threads
==============================  ===============  =========
base's sign-off                 72, 166          3
r133's sign-off                 97, 191          3
serial path ends                144              (pool 40)
first sign-off after growth     166, 231         5
next                            191, 285         3
last                            231, 296         5
==============================  ===============  =========

The own checks take 2 tokens each and run while the pool has room (the
base's at 72 min, the others from 144 min). The run is estimated at about
296 min (4 h 56 min), under the aim of five hours by little, against about
5.8 h for memory_1's schedule with this run's flow time. Sign-off times
beside other jobs are not measured; the release run of fc02c78 gives the
memory record and the wall time. It has not been made.

Release 2.0
-----------

Commit fc02c78 changes the Makefile, scripts/release_job.py and
signoff/pending, which the derivative's release run (run l2_release_1, of
aee379b) read, so that run is made again from fc02c78 (run l2_release_2),
and the one-lane release run of fc02c78 follows in a session of its own.
The files of the one-lane revisions' flow and ECO steps are unchanged
(``make check-release-sources``: 164 files equal release 1.2).
