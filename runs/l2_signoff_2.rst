Run l2_signoff_2: whole sign-off of the derivative's final database
===================================================================

The run is ``signoff run signoff/bsf_chip_l2.toml -D revision=build/l2/final_1
-j 4``, at commit f71ef1e with the three pending rows of the derivative's
antenna, electrical and slack items removed, on the copy of run
l2_close_1's final database and GDS (hashes in run l2_close_1). It ran
beside the flow of run l2_route_3 at 12 threads, through the job runner of
``make signoff-l2`` so that its memory was recorded. A first start with
those rows still in place was stopped after 12 minutes, when antenna,
electrical and slack had each passed and failed only on the stale rows
("nothing fails under the pending row: remove the row").

Checks
------

The groups' results, in the order that they ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  antenna      1 of 1 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  bench        17 of 17 items passed, 212 s
   PASS  crossings    9 of 9 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 285 s
   PASS  parasitics   3 of 3 items passed, 594 s
   PASS  electrical   19 of 19 items passed, 599 s
   PASS  grid         11 of 11 items passed, 601 s
   PASS  slack        39 of 39 items passed, 606 s
   PASS  corners      12 of 12 items passed, 611 s
   OPEN  routing      5 of 6 items passed, 786 s
   PASS  exceptions   3 of 3 items passed, 992 s
   PASS  clocks       19 of 19 items passed, 993 s
   PASS  constrained  19 of 19 items passed, 993 s
   PASS  sdc          22 of 22 items passed, 993 s
   PASS  placement    3 of 3 items passed, 1472 s
   PASS  rtl          6 of 6 items passed, 1474 s
   PASS  power        5 of 5 items passed, 1939 s
   PASS  macros       11 of 11 items passed, 2172 s
   PASS  lvs          24 of 24 items passed, 2735 s
   PASS  ir           2 of 2 items passed, 4353 s
   PASS  gatesim      24 of 24 items passed, 5757 s
   PASS  mutants      2 of 2 items passed, 5972 s

   FAIL  drc          3 of 4 items passed, 7697 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bsf_chip_l2 (not signed off): 27 passed; failed: drc, record; open: routing; not applicable: frozen, rebuilt, levels, faults

The drc item that failed is Metal4 fill coverage, under 25% in two
800 x 800 um windows of the core's west half:

.. code-block:: text

   fail rule/M4Fil.h: 2 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any
        800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00), (1200.00, 1600.00)

The 799 pad markers where a bond pad meets its I/O cell were not counted by
the sign-off. The record item fails because runs/signoff.csv has no row of
the derivative, which a run with ``--record`` writes. The kit's full deck
took 7,697 s of the run on one thread. The goals passed: 4,608 cycles per
position at two lanes, 70.956 ms a profile, die area 8,105,400 um2. The
run's figures also give 85.05 mW of power and 75,509 synthesized cells.

The routing group is open on its tool row alone (the 55 bond-pad
terminals on TopMetal2). Against run l2_signoff_1 on the routed database,
antenna (7 nets), electrical (the gate copies' test input at 5.8 ns) and
slack (-0.716 ns setup, -0.173 ns hold) now pass.

Slack
-----

The worst slack of each mode and corner, from the sign-off's timing
tables, is given below in ns.

=====  ======  =======  =======
Mode   Corner  Setup    Hold
=====  ======  =======  =======
func   slow    +0.057   +0.152
func   typ     +2.844   +0.096
func   fast    +4.403   +0.037
shift  slow    +15.812  +0.154
shift  typ     +17.232  +0.111
shift  fast    +18.055  +0.042
=====  ======  =======  =======

The worst setup path at slow is recovery at state pair 0's capture flops
from the core reset synchronizer. The pin margins on the same extraction
are in integration notes 14.3.

Own checks
----------

``make l2-own-checks`` on the same copy (``L2_REV=build/l2/final_1``) ran
every own check with its bad-input target. All passed but two:

.. code-block:: text

   MISS utilization 55.21 % outside 53.0 to 55.0 %
   MISS slow rise skew 0.686 ns > 0.600 ns over register and SRAM clock pins
   MISS slow fall insertion 3.551 ns > 3.500 ns at u_core.g_lane[0].u_lane.u_term_large.carry_q[1]$_DFF_P_/CLK
   MISS slow fall skew 0.755 ns > 0.600 ns over register and SRAM clock pins

The floorplan check, both reset simulations, the scan-shift simulation of
the four chains (3,410, 3,410, 3,408 and 467 flops), the static drop
(2.195% on VDD, 2.343% on VSS against 3%), TopMetal2 spacing, the top layer
and the chain trace passed. The reset and TopMetal2 checks' bad targets,
with the derivative's own planters, failed as planted.

Memory
------

The job runner records a job's peak when it ends:

.. code-block:: text

   MEMORY l2-signoff     peak 24.2 GB at 2449 s of 7714 s, status 1 (largest: python3 8.6, klayout.bin 5.8, klayout.bin 5.0)
   MEMORY l2-own-checks  peak 2.5 GB at 297 s of 1060 s, status 2 (largest: verilator_bin 1.3, python3 0.5, cc1plus 0.3)

The own checks' status 2 is that of the two misses above.
