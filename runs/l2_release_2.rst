Run l2_release_2: the derivative's release run of release 2.0, from fc02c78
==========================================================================

The run is ``make signoff-l2`` in a fresh clone of commit fc02c78 (the
release commit of release 2.0) beside the project's checkout, with build/
linked to an empty folder under /var/cache, alone on the machine's 15
cores, with no swap (47 GB of memory). It started at 01:18:08 UTC, 1 h 33
min into the session. It rebuilt the derivative from committed files at
the pinned 12 threads, then ran the whole sign-off with ``--record`` beside
every own check, then ``signoff run --release`` on the same database.
Nothing was run by hand and no step was restarted. It repeats run
l2_release_1 (commit aee379b), since fc02c78 changed the Makefile,
scripts/release_job.py and signoff/pending, which that run read (run
closure_8).

Database
--------

The final database, netlist and DEF are byte for byte those that run
l2_signoff_4 signed off (build/l2/final_3 of run l2_close_2) and that run
l2_release_1 rebuilt (first 16 digits of each SHA-256):

.. code-block:: text

   bsf_chip.odb  890a8fbbaa33fde2  equal
   bsf_chip.v    b5c7f5bbefdec7bb  equal
   bsf_chip.def  0041bb1ccb2f8c23  equal
   bsf_chip.gds  b3f690ebe046c5f8  (a9bafb56f850b458 in final_3)

The GDS files have the same length (245,093,232 bytes) and the same
21,942,298 records; the 261 records that differ are the date fields of the
library header (1) and of the structure headers (260).

Stage times
-----------

From the newest file in each stage's folder (minutes and seconds):

=========================  ========  =============
Stage                      Time      Ended
=========================  ========  =============
sources and synthesis      1:04      01:19:12
floorplan, grid            0:33      01:19:45
global placement, scan     3:34      01:23:19
detailed placement         0:51      01:24:10
spares                     0:27      01:24:38
clock tree                 5:39      01:30:17
global route               5:12      01:35:29
detailed route             29:15     02:04:45
routed repair and reroute  30:19     02:35:04
closing round 1            14:19     02:49:24
closing round 2            13:48     03:03:12
closing round 3            13:01     03:16:13
GDS                        5:29      03:21:43
views                      1:01      03:22:44
flow job                   124:38    03:22:46
sign-off and own checks    73:32     04:36:18
release bars               31:06     05:07:28
whole run                  229:20    05:07:28
=========================  ========  =============

Sign-off
--------

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 445 s
   PASS  lvs          24 of 24 items passed, 1827 s
   PASS  drc          3 of 3 items passed, 4391 s
   SIGNOFF OPEN bsf_chip_l2 (not signed off): 28 passed; open: routing;
     not applicable: frozen, rebuilt, levels, faults, record

Every group passed but routing, open on its tool row alone (the 55 bond-pad
terminals on TopMetal2, tried again here with signoff 1.6d and unchanged).
The lock group compared the project with the lock copy beside the
checkout and passed 3 of 3 items, which run l2_release_1 could not do from
a clone outside the project's folder. The drc group ran the kit's 863
rules and density with no marker counted. Of the 104 figures of the
report, 103 equal those of run l2_signoff_4; the one that differs is the
bench's own simulation time (11.04 s against 11.16 s). Setup +0.070 ns at
slow and hold +0.031 ns at fast, power 80.79 mW. The ``--record`` run wrote
the derivative's 18 figures to runs/signoff.csv as committed, so the file
did not change.

Every own check passed with its bad-input target: floorplan, both reset
simulations, scan shift of the four chains (3,410, 3,410, 3,408 and 467
flops), utilization 54.77%, own IR 2.211% on VDD and 2.333% on VSS,
TopMetal2 spacing, the top layer (96,537 nets, 55 bond-pad terminals), the
chain trace, and the clock check at every corner: skew 0.346 / 0.399 ns at
slow, 0.213 / 0.247 ns typical, 0.173 / 0.195 ns fast (rising / falling),
latest sinks 2.743 / 3.402 ns at slow. These are run l2_release_1's
figures.

Release bars
------------

``signoff run signoff/bsf_chip_l2.toml --release -j 12`` on the same
database, after the recorded run:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 461 s
   PASS  drc          3 of 3 items passed, 1302 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL bsf_chip_l2 (not signed off): 29 passed; failed: routing;
     not applicable: frozen, rebuilt, levels, faults

The release bars take no open row, so the routing tool row fails there, as
in runs l2_signoff_4 and l2_release_1. Every other group that ran passed,
the lock included, drc without the kit's extra rules (a release of over
10,000 cells), and the record item compared 20 figures with
runs/signoff.csv. The sign-off returns a failing status for this verdict,
so ``make signoff-l2`` ended with status 2 after printing the memory
record; that status is the release bars' and no step failed to run.

Memory
------

The job runner's records (build/l2/memory.log), sampled every 5 s:

.. code-block:: text

   MEMORY l2-flow                    peak    9.9 GB at   5566 s of   7478 s, status 0 (largest: openroad.bin 1.6, openroad.bin 1.6, openroad.bin 1.6)
   MEMORY l2-own-checks              peak    2.4 GB at     25 s of    775 s, status 0 (largest: ivl 2.4, python3 0.0, make 0.0)
   MEMORY l2-signoff                 peak   27.3 GB at   1495 s of   4405 s, status 0 (largest: python3 9.2, klayout.bin 4.8, klayout.bin 4.6)
   MEMORY l2-signoff-and-checks      peak   27.3 GB at   1497 s of   4412 s, status 0 (largest: python3 9.2, klayout.bin 4.8, klayout.bin 4.6)
   MEMORY l2-release                 peak   20.0 GB at    677 s of   1866 s, status 1 (largest: python3 8.6, klayout.bin 3.7, klayout.bin 2.5)

The run took 13,760 s (3 h 49 min) against the aim of five hours, and
ended 5 h 22 min after the session's start. Its peak is 27.3 GB, in the
sign-off at 12 threads, within the machine's 47 GB without swap. Run
l2_release_1 took 13,257 s with a peak of 27.7 GB.

