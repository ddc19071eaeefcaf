Run l2_release_1: the derivative's release run of release 2.0
=============================================================

The run is ``make signoff-l2`` in a fresh clone of commit aee379b (the
release commit of release 2.0) at /var/cache/bsf_rel20_src, with build/
linked to an empty folder, alone on the machine's 15 cores, with no swap
(47 GB of memory). It started at 19:28:57 UTC, 1 h 49 min into the session.
It rebuilt the derivative from committed files at the pinned 12 threads,
then ran the whole sign-off with ``--record`` beside every own check, then
``signoff run --release`` on the same database. Nothing was run by hand
and no step was restarted.

Database
--------

The final database, netlist and DEF are byte for byte those that run
l2_signoff_4 signed off (build/l2/final_3 of run l2_close_2):

.. code-block:: text

   bsf_chip.odb  890a8fbbaa33fde2  equal
   bsf_chip.v    b5c7f5bbefdec7bb  equal
   bsf_chip.def  0041bb1ccb2f8c23  equal
   bsf_chip.gds  ce1768c685129274  (a9bafb56f850b458 in final_3)

The GDS files have the same length (245,093,232 bytes) and the same
21,942,298 records; the 261 records that differ are the date fields of the
library and structure headers. Every stage database on the way is equal to
that build's, as in run l2_rebuild_1.

Stage times
-----------

From the stage files' time stamps (minutes and seconds):

=========================  ========  =============
Stage                      Time      Ended
=========================  ========  =============
sources and synthesis      0:57      19:29:54
floorplan, grid            0:30      19:30:24
global placement, scan     3:28      19:33:52
detailed placement         0:47      19:34:39
spares                     0:27      19:35:06
clock tree                 5:10      19:40:16
global route               5:46      19:46:02
detailed route             28:37     20:14:39
routed repair and reroute  28:00     20:42:39
closing round 1            14:12     20:56:51
closing round 2            13:16     21:10:07
closing round 3            12:43     21:22:50
GDS                        5:54      21:28:44
views                      0:56      21:29:40
flow job                   120:45    21:29:42
sign-off and own checks    70:06     22:39:48
release bars               30:02     23:09:50
whole run                  220:57    23:09:54
=========================  ========  =============

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN bsf_chip_l2 (not signed off): 27 passed; open: routing;
     not applicable: lock, frozen, rebuilt, levels, faults, record

Every group that ran passed but routing, open on its tool row alone (the 55
bond-pad terminals on TopMetal2). The drc group ran the kit's 863 rules and
density with no marker counted in 4,191 s. Of the 104 figures of the
report, 103 equal those of run l2_signoff_4; the one that differs is the
bench's own simulation time (11.03 s against 11.16 s). The ``--record``
run wrote the derivative's 18 figures to runs/signoff.csv as committed, so
the file did not change.

The lock group was not applicable here: the sign-off compares the lock
with the copy that lies beside the checkout, and the clone lay outside the
project's folder, where there is none. The limits that it reads are the
release commit's, and on those same files ``signoff run
signoff/bsf_chip_l2.toml --only lock`` in the project's checkout passed 3
of 3 items, as the lock group did in run l2_signoff_4. The one-lane
release run is to run from a clone beside the checkout, so that its
sign-offs compare the lock.

The own checks all passed with their bad-input targets: floorplan, both
reset simulations, scan shift of the four chains (3,410, 3,410, 3,408 and
467 flops), utilization 54.77%, own IR 2.211% on VDD and 2.333% on VSS,
TopMetal2 spacing, the top layer (96,537 nets, 55 bond-pad terminals), the
chain trace, and the clock check at every corner: skew 0.346 / 0.399 ns at
slow, 0.213 / 0.247 ns typical, 0.173 / 0.195 ns fast (rising / falling),
latest sinks 2.743 / 3.402 ns at slow.

Release bars
------------

``signoff run signoff/bsf_chip_l2.toml --release -j 12`` on the same
database, after the recorded run:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 497 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL bsf_chip_l2 (not signed off): 28 passed; failed: routing;
     not applicable: lock, frozen, rebuilt, levels, faults

The release bars take no open row, so the routing tool row fails there, as
in run l2_signoff_4 and on the one-lane revisions in release 1.2. Every
other group that ran passed, drc without the kit's extra rules (a release
of over 10,000 cells) in 1,111 s, and the record item compared 20 figures
with runs/signoff.csv. The sign-off returns a failing status for this
verdict, so ``make signoff-l2`` ended with status 2 after printing the
memory record; that status is the release bars' and no step failed to run.
The lock group was not applicable for the reason given above.

Memory
------

The job runner's records (build/l2/memory.log), sampled every 5 s:

.. code-block:: text

   MEMORY l2-flow                    peak   10.0 GB at   4582 s of   7245 s, status 0 (largest: openroad.bin 1.6, openroad.bin 1.6, openroad.bin 1.6)
   MEMORY l2-own-checks              peak    2.5 GB at    448 s of    734 s, status 0 (largest: openroad.bin 2.5, make 0.0, make 0.0)
   MEMORY l2-signoff                 peak   27.7 GB at   1441 s of   4199 s, status 0 (largest: python3 9.4, klayout.bin 4.8, klayout.bin 4.6)
   MEMORY l2-signoff-and-checks      peak   27.7 GB at   1439 s of   4206 s, status 0 (largest: python3 9.4, klayout.bin 4.8, klayout.bin 4.6)
   MEMORY l2-release                 peak   20.6 GB at    770 s of   1802 s, status 1 (largest: python3 9.4, klayout.bin 4.1, klayout.bin 2.6)

The run took 13,257 s (3 h 41 min) against the aim of five hours, and
ended 5 h 30 min after the session's start. Its peak is 27.7 GB, in the
sign-off at 12 threads (23.5 GB at four threads in run l2_signoff_4),
within the machine's 47 GB without swap.
