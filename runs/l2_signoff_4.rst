Run l2_signoff_4: whole sign-off of the derivative's final database
===================================================================

The run is ``signoff run signoff/bsf_chip_l2.toml -D revision=build/l2/final_3
-j 4 --record``, at commit 1bc19e5 with the derivative's drc and record rows
taken out of signoff/pending, on the copy of run l2_close_2's final
database (build/l2/final_3: odb 890a8fbb, GDS a9bafb56, netlist b5c7f5bb,
as in run l2_close_2). It ran through scripts/release_job.py, beside the
flow of run l2_rebuild_1 at 12 threads. A first start with both rows in
place was stopped after 16 minutes, before any layout group had ended, so
that the run could write the derivative's figures with ``--record``.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN bsf_chip_l2 (not signed off): 28 passed; open: routing;
     not applicable: frozen, rebuilt, levels, faults, record

The groups' results, in the order that they ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  bench        17 of 17 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  crossings    9 of 9 items passed, 98 s
   PASS  placement    3 of 3 items passed, 118 s
   PASS  antenna      1 of 1 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 339 s
   PASS  electrical   19 of 19 items passed, 386 s
   PASS  slack        39 of 39 items passed, 406 s
   PASS  corners      12 of 12 items passed, 409 s
   PASS  power        5 of 5 items passed, 1050 s
   PASS  constrained  19 of 19 items passed, 1119 s
   PASS  clocks       19 of 19 items passed, 1119 s
   PASS  sdc          22 of 22 items passed, 1119 s
   PASS  exceptions   3 of 3 items passed, 1119 s
   PASS  rtl          6 of 6 items passed, 1178 s
   OPEN  routing      5 of 6 items passed, 1255 s
   PASS  lvs          24 of 24 items passed, 1690 s
   PASS  ir           2 of 2 items passed, 2235 s
   PASS  grid         11 of 11 items passed, 3196 s
   PASS  macros       11 of 11 items passed, 3361 s
   PASS  drc          3 of 3 items passed, 4275 s
   PASS  mutants      2 of 2 items passed, 4454 s
   PASS  gatesim      24 of 24 items passed, 4489 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared

Routing is open on its tool row alone (the 55 bond-pad terminals on
TopMetal2). Against run l2_signoff_2 on run l2_close_1's final database,
drc now passes: the deck ran 863 KLayout rules and density with no marker
counted, M4Fil.h included, on the GDS with the Metal4 gap fill of run
l2_fill_1; the 799 markers where a bond pad meets its I/O cell lie inside
the kit's pad cells and are not counted by the sign-off. The record row is
written (18 figures of bsf_chip_l2 in runs/signoff.csv). The goals pass:
4,608 cycles per position at two lanes, 70.956 ms a profile, die area
8,105,400 um2.

Slack
-----

The worst slack of each mode and corner, from the sign-off's timing
figures, in ns:

=====  ======  =======  =======
Mode   Corner  Setup    Hold
=====  ======  =======  =======
func   slow    +0.070   +0.155
func   typ     +2.846   +0.076
func   fast    +4.372   +0.031
shift  slow    +15.617  +0.155
shift  typ     +17.080  +0.076
shift  fast    +17.935  +0.031
=====  ======  =======  =======

The worst setup path at slow runs from u_core.u_solver.g_step[1].value[11]
to u_core.u_control.st_clamp[1]. Recovery from the core reset synchronizer
to state pair 0's capture flops, the worst path of run l2_signoff_2
(+0.057 ns), now reads +0.378 ns. The least output setup margin is 2.622 ns
at res_data[3] (slow). Hold is least at u_core.u_solver.g_step[2].value[1]'s
scan input from the core reset synchronizer (+0.031 ns at fast, both
modes).

Other figures
-------------

- Clocks: clock pin slew 126.35 ps at typical against 150; port skew of
  clk_if 0.473 ns at slow against 0.6; 10,708 clock pins.
- Electrical: no pin over its slew, capacitance or fanout limit at any
  corner or mode.
- Power: 80.79 mW in the workload at the typical corner (internal 53.21,
  switching 27.56, clock 25.50 mW), 100% of 317,994 pins annotated.
- Static drop on the sign-off's own grid model, fed at the pads: 0.345% on
  VDD and 0.370% on VSS. The project's own check, which models the pad
  straps, reads 2.211% and 2.333% (run l2_close_2).
- Antenna: 0 nets. LVS: 24 of 24 items.
- Cells: 75,509 synthesized, 1,531,320 um2 of cell area, 6.58 m of wire.

Memory and time
---------------

.. code-block:: text

   MEMORY l2-signoff-final3  peak 23.5 GB at 2683 s of 4501 s, status 0 (largest: python3 9.1, klayout.bin 4.8, klayout.bin 4.6)

The run took 4,501 s (75 min) against 7,714 s for run l2_signoff_2. The
longest of the kit's deck parts, the first of its extra rules, ran from
18:04:44 to 19:08:31 (64 min) on one thread, against 1 h 57 min in run
l2_signoff_2, where the derivative's routing stage ran beside it at 12
threads.

Own checks
----------

Every own check with its bad-input target ran on the same copy in run
l2_close_2 and passed; they were not run again here.

Release bars
------------

``signoff run signoff/bsf_chip_l2.toml -D revision=build/l2/final_3 -j 4
--release`` ran on the same copy after the recorded run, with the
derivative's figures as that run wrote them to runs/signoff.csv, to time
the last step of ``make signoff-l2`` and measure its memory:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1271 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL bsf_chip_l2 (not signed off): 29 passed; failed: routing;
     not applicable: frozen, rebuilt, levels, faults
   MEMORY l2-release-final3  peak 17.2 GB at 958 s of 2465 s, status 1 (largest: python3 8.1, openroad.bin 4.5, klayout.bin 3.0)

The release bars take no open row, so the routing tool row fails there, as
on the one-lane revisions in release 1.2. Every other group passed, and the
record item compared 20 figures with runs/signoff.csv. The kit's extra DRC
rules were left out, as for any release of over 10,000 cells ("the kit's
extra rules were not run: this is a release of over 10,000 cells"), and drc
took 1,168 s. The run took 2,465 s (41 min) beside the derivative's release
flow at 12 threads.
