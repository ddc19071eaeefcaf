Run closure_6: release run of release 1.1 from a clean clone
=============================================================

The run is ``make signoff THREADS=8`` in a fresh clone with build/ linked
to an empty folder, on all 15 cores. It started from commit 820bbda. At
07:45:30, while the base flow was in its first closing round, the clone
was moved on to commit 40cafe8, whose only difference is the power table of
signoff/bsf_chip_133b.toml (run r133b_3). No step had read that file by
then, and none of r133b's steps had started, so every file that the run
read is that of 40cafe8. It ran in one piece, with no stage restarted and
nothing run by hand, and the make target ended after 13,021 s (3 h 37 min)
with status 0, which the sign-off command also returns for SIGNOFF OPEN,
so the verdicts below are read from its logs.

Release 1.0 unchanged
---------------------

The base's synthesized, routed and final netlists and DEFs and r133's
netlist and DEF equal those of run closure_5, by the hashes of
eco/r133b/release_1_0.sha256 (``make check-release-1-0``, which ran as one
of r133b's own checks):

.. code-block:: text

   build/flow/synth/bsf_chip.v: OK
   build/flow/routed/bsf_chip.def: OK
   build/flow/final/bsf_chip.v: OK
   build/flow/final/bsf_chip.def: OK
   build/r133/bsf_chip.v: OK
   build/r133/bsf_chip.def: OK

The figures that the base and r133 sign-offs wrote to runs/signoff.csv are
the same file as closure_5's, and both verdicts are release 1.0's.

Stage times
-----------

The wall time of each stage is given below (minutes and seconds), from the
run's own time stamps. The flow took 88 min against closure_5's 76, since
checks of runs r133b_3 and the CI run shared the cores for its first hour.

=================  ========  ==========================  ========
Stage              Time      Stage                       Time
=================  ========  ==========================  ========
synth              0:48      views                       0:49
floorplan          0:16      r133 rounds 1 and 2         26:09
pdn                0:11      r133b: apply                0:46
place_global       3:46      r133b: repair               0:54
place_detail       0:48      r133b: finish (routing)     13:45
cts                2:32      r133b: gds, parasitics,     8:50
                             reports
groute             3:05      sign-off, base              55:48
route              20:48     sign-off, r133              67:19
eco                22:46     sign-off, r133b             67:29
routed             1:04
close_1            22:08
final (close_2)    4:10
gds                4:50
=================  ========  ==========================  ========

The changed RTL's copy, its synthesis and the patch's derivation ran at
the start of the sign-off phase, beside the base's sign-off. r133b's edits
waited for r133's final database and its extraction.

Revision r133b
--------------

The patch, its edits and its timing are those of run r133b_3, with the
same patch file, the same as-applied report and the same touched list
(eco/r133b/touched.txt, eco/r133b/applied.txt).

.. code-block:: text

   derive: pass 1, 75 taps proved, 2 failed
   derive: pass 2, 87 taps proved, 0 failed
   derive: 76 changed endpoints, 103 cone cells, 32 new registers, 12 reconnected pins, 87 taps
   added 259 cells (32 registers), removed 62
   round r133b: added 284, resized 0, moved 0, removed 62, nets rerouted 420
   all rounds: 284 added or moved of 64877 base cells, 0.438 % (limit 2 %)

The revision's netlist, DEF, chain report and touched list are byte for
byte those of run r133b_3, so its timing, clock and chain figures are
r133b_3's: setup +0.084 ns and hold +0.043 ns in func, clk_core insertion
2.793 ns rising and 3.483 ns falling at slow, and chains of 2,492, 2,492,
2,490 and 466 flops.

Verdicts
--------

The three verdicts are given below, each from its run's last line.

.. code-block:: text

   SIGNOFF OPEN bsf_chip (not signed off): 28 passed; open: routing; not
     applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bsf_chip_133 (not signed off): 29 passed; open: routing; not
     applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN bsf_chip_133b (not signed off): 29 passed; open: routing;
     not applicable: rebuilt, levels, faults, record

The figures of r133b's sign-off are given below.

=================================  ==================
Figure                             r133b
=================================  ==================
Setup slack                        +0.084 ns
Hold slack                         +0.043 ns
Equivalence with files.synth       6 of 6 items
RTL comparison                     6 of 6 items
Gate-level runs                    24 of 24 items
Frozen                             11 of 11 items (62 removed and 32 clock sinks excepted)
Clock pin slew                     130 ps
Power at the workload              49.45 mW
Static drop                        0.355% VDD, 0.382% VSS
Added cells, goal eco_cells_pct    262 (0.404%, max 0.5)
Logic cells                        50,728
Coverage, mutants                  99.7% lines, 27 of 30 and 20 of 20
=================================  ==================

The routing item is the tool row of signoff/pending for all three
configurations. The sign-off counts 262 added cells where eco/finish.tcl
counts 284, since it leaves out the 22 antenna diodes.

Own checks
----------

Every own check passed on the three revisions, each with its bad-input
target, and none printed "own check failed". The three revisions' checks
ran side by side after the three sign-offs, in 11 min.

==========================  ==================  ==================  ==================
Check                       Base                r133                r133b
==========================  ==================  ==================  ==================
Reset-x, RTL and netlist    pass                pass                pass (patched RTL)
Scan shift                  2,484 / 2,484 /     same                2,492 / 2,492 /
                            2,482 / 458                             2,490 / 466
Utilization                 54.22%              54.22%              54.33%
Own static drop (VDD, VSS)  2.337%, 2.246%      2.425%, 2.333%      2.426%, 2.333%
TopMetal2 spacing           pass                pass                pass
Top-layer stand-in          pass                pass                pass
Clock check, every corner   pass                pass                pass
Chain check                 pass (placed)       not run             pass (final)
Metal5 straps               not run             29,553 equal        29,553 equal to r133
Release 1.0 hashes          not run             not run             6 files OK
==========================  ==================  ==================  ==================

Release checks
--------------

``signoff run --release`` on r133b ran on the database of run r133b_3,
whose netlist, DEF and touched list equal this run's, before this run's
row of runs/signoff.csv was committed. It gave SIGNOFF FAIL with 29 checks
passed, routing (the tool row) and record (no row for bsf_chip_133b) the
failed checks. The kit's extra DRC rules were left out, as for any release
of over 10,000 cells.

.. code-block:: text

   SIGNOFF FAIL bsf_chip_133b (not signed off): 29 passed; failed: routing,
     record; not applicable: rebuilt, levels, faults

After the row was committed (commit 2fe5e6c), ``signoff run --release`` ran
again on the same database and gave SIGNOFF FAIL with 30 checks passed and
routing, the tool row, as the only failed check:

.. code-block:: text

   SIGNOFF FAIL bsf_chip_133b (not signed off): 30 passed; failed: routing;
     not applicable: rebuilt, levels, faults

``make handoff`` (views of r133b in build/handoff/r133b) and ``make
pin-timing`` ran on r133b_3's database. The base's and r133's releases
were checked in run closure_5 (SIGNOFF FAIL, routing the only failed
check) and their files are unchanged.

CI (``.ci/run`` with an empty HOME, from a clean clone of commit 40cafe8)
passed in 966 s on seven cores, while this run shared the machine. It now
includes r133b's sign-off function checks, unit benches and mutants of the
changed lines.
