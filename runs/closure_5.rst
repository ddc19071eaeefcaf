Run closure_5: release run of both revisions from a clean clone
================================================================

The run is ``make signoff THREADS=8`` in a fresh clone of commit 18f4967,
with build/ linked to an empty folder, on all 15 cores. It ran in one piece
from synthesis to the last own check of the revision, with no stage
restarted and nothing run by hand. The make target ended after 9,851 s
(2 h 44 min) with status 0, which the sign-off command also returns for
SIGNOFF OPEN, so the verdicts below are read from its logs.

Every intermediate result that was compared came out byte for byte the
same as in run closure_4: the synthesized netlist, the routed netlist and
DEF, the final netlist, the first ECO round's netlist, both rounds' touched
lists and the sign-off figures written to runs/signoff.csv. The flow
therefore repeats exactly at eight threads, and every figure below equals
closure_4's.

Stage times
-----------

The wall time of each stage is given below, from the run's own time stamps
(minutes and seconds).

=================  ========  =====================  ========
Stage              Time      Stage                  Time
=================  ========  =====================  ========
synth              0:40      close_1                18:39
floorplan          0:16      final (close_2)        3:28
pdn                0:09      gds                    3:54
place_global       2:08      views                  0:37
place_detail       0:41      r133 rounds 1 and 2    24:06
cts                2:14      sign-off, base         46:24
groute             2:43      sign-off, r133         47:36
route              18:46     own checks, base       8:34
eco                20:53     own checks, r133       7:44
routed             1:03
=================  ========  =====================  ========

The flow took 76 min from synthesis to the views. The revision's rounds
and the base's sign-off ran side by side, and the revision's sign-off
started when its rounds ended, so the sign-off phase took 71 min of wall
time.

Closing rounds and ECO rounds
-----------------------------

The closing rounds of the base and the ECO rounds of the revision made the
same changes as in closure_4.

.. code-block:: text

   round close_1: added 25, resized 6, moved 3, removed 0, nets rerouted 24
   round close_2: added 0, resized 0, moved 0, removed 0, nets rerouted 0
   round 1: added 1, resized 4, moved 3, removed 0, nets rerouted 8
   round 2: added 0, resized 0, moved 0, removed 0, nets rerouted 0
   all rounds: 4 added or moved of 64876 base cells, 0.006 % (limit 2 %)

The first ECO round's start report is the same file as closure_4's, so
the base's setup slack at 7.5188 ns is again -0.046 ns at the slow corner in
func (12 endpoints in iteration control), and the slack by path group given
in record closure_4 holds for this base.

.. code-block:: text

   corner setup wns   setup tns   ends    hold wns    hold tns   ends   width
   slow      -0.046      -0.291     12       0.253       0.000      0       0
   typ        2.815       0.000      0       0.137       0.000      0       0
   fast       4.447       0.000      0       0.043       0.000      0       0

Verdicts
--------

Both sign-off runs (``signoff run CONFIG -j 7 --record``) passed every
check except routing, whose top_layer item counts the bond pads'
TopMetal2 terminals of the 55 port nets and stands as a tool row.

.. code-block:: text

   SIGNOFF OPEN bsf_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       10 of 10 items passed, 169 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN bsf_chip_133 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Every own check of both revisions passed, and each bad-input target failed
as it should. The clock check of the base is given below.

.. code-block:: text

   Corner  Parasitics  Registers  Gates  SRAMs  Edge   Min ns  Max ns  Skew ns  Result
   slow    spef             7450     50     12  rise    1.531   2.803    0.427  PASS
                                                fall    2.169   3.492    0.531
   typ     spef             7450     50     12  rise    1.040   1.815    0.248  PASS
                                                fall    1.443   2.273    0.340
   fast    spef             7450     50     12  rise    0.740   1.295    0.206  PASS
                                                fall    0.995   1.570    0.244

The two revisions side by side are given below.

=====================================  ==================  ==================
Figure                                 Base, 7.8125 ns     r133, 7.5188 ns
=====================================  ==================  ==================
Verdict                                SIGNOFF OPEN        SIGNOFF OPEN
Checks passed                          28                  29
Setup, worst (slow, func, sign-off)    +0.248 ns           +0.065 ns
Hold, worst (fast, sign-off)           +0.043 ns           +0.043 ns
Insertion, rising / falling, slow      2.803 / 3.492 ns    2.797 / 3.487 ns
Skew, rising / falling, slow           0.427 / 0.531 ns    0.425 / 0.529 ns
Power at the workload                  47.5 mW             49.3 mW
Static drop, own check, VDD / VSS      2.337% / 2.246%     2.425% / 2.333%
Utilization                            54.22%              54.22%
Scan chains (flops)                    2484/2484/2482/458  same
Metal5 supply shapes against the base  (base)              29,553 equal
Added or moved, sign-off goal          (base)              0.0046%
=====================================  ==================  ==================

Release runs
------------

``signoff run --release`` ran on both configurations of this run, side by
side on seven threads each.

.. code-block:: text

   SIGNOFF FAIL bsf_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL bsf_chip_133 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

A release takes no open row, so the routing tool row fails it in both
configurations.

What was not run
----------------

The kit's extra DRC rules were left out by the release runs, as the
sign-off does for a release of over 10,000 cells. Output switching into
the board load and the predecessor's pin list stay open for want of a
package model and of the list (signoff/pending).
