Run closure_7: release run of release 1.2 from a clean clone
=============================================================

The run is ``make signoff THREADS=8`` in a fresh clone of commit 21a4c11
with build/ linked to an empty folder, on all 15 cores. It rebuilt the five
revisions (base, r133, r133b, r133s, r133m) from committed files and ran
their five sign-offs and every own check. It ran in one piece, with no stage
restarted and nothing run by hand, and the make target ended after 13,256 s
(3 h 41 min) with status 0, which the sign-off command also returns for
SIGNOFF OPEN, so the verdicts below are read from its logs. Every
``--record`` run wrote the figures already in runs/signoff.csv, so the file
did not change.

Earlier releases unchanged
--------------------------

The base's, r133's and r133b's netlists and DEFs equal those of release 1.1
(``make check-release-1-1``, one of r133s's own checks), and r133s's equal
the hashes committed before the r133m change was specified (``make
check-r133s-hashes``):

.. code-block:: text

   build/flow/synth/bsf_chip.v: OK
   build/flow/routed/bsf_chip.def: OK
   build/flow/final/bsf_chip.v: OK
   build/flow/final/bsf_chip.def: OK
   build/r133/bsf_chip.v: OK
   build/r133/bsf_chip.def: OK
   build/r133b/bsf_chip.v: OK
   build/r133b/bsf_chip.def: OK
   build/r133s/bsf_chip.v: OK
   build/r133s/bsf_chip.def: OK

Both bad-input targets failed on their changed hash. r133m's netlist and
DEF, its lists of used spares, changed nets and diodes, its chain report and
its end timing report are byte for byte those of run r133m_1, and its mask
list gives the same count on every layer. The GDS files of r133s and r133m
have the same length as those of runs r133s_1 and r133m_1 and differ from
them only in the date fields of the library and structure headers (258
records each, every other record equal).

Stage times
-----------

The wall time of each stage is given below (minutes and seconds), from the
run's own time stamps, against the estimate of spare-cell review S5. The
ECO steps of the four revisions are the serial path. Each sign-off started
when its database was ready.

=================  ========  ==========================  ========  ========
Stage              Time      Stage                       Time      Estimate
=================  ========  ==========================  ========  ========
synth              0:39      flow, synth to views        84:19     88
floorplan          0:15      r133 rounds 1 and 2         24:53     26
pdn                0:09      r133b                       16:10     25
place_global       2:17      r133s                       10:44     25
place_detail       0:43      r133m                       20:34     25
cts                2:22      sign-off, r133m             64:14     67
groute             2:38      serial path, total          220:56    270
route              21:45
eco                23:44     sign-off, base              70:41
routed             1:10      sign-off, r133              84:52
close_1            19:50     sign-off, r133b             77:01
final (close_2)    3:53      sign-off, r133s             69:59
gds                4:15      r133m function checks       12:32
views              0:39
=================  ========  ==========================  ========  ========

r133m's copy of the sources, its synthesis and its function checks (lock,
design, bench, coverage, mutants, unit benches and mutants of the changed
lines) ran at the start of the sign-off phase, beside the base's sign-off
and r133's rounds. Every own check of the five revisions had ended by 19:58,
48 min before r133m's sign-off, the last job, ended at 20:46. The run ended
in 3 h 41 min, under the five hours asked for, and 49 min under the
estimate.

Memory
------

The machine has 47 GB of memory, and had no swap at the start. At 19:11,
with the base's and r133's sign-offs and own checks running beside the
start of r133s's ECO, the kernel ran out of memory and killed the largest
process. That was a ``signoff run --release`` of r133m on the build of run
r133m_1, started outside this run at 18:49 and now repeated below. A swap
file was then added (16 GB at 19:21 and 24 GB more at 19:32). Sampled every
30 s from 19:32, with four whole sign-offs, r133m's ECO and the own checks
side by side, the run itself used up to 67 GB of memory and swap together
(20:07, with 21 GB of swap in use), so ``make signoff`` as written would
have been killed on this machine without swap. No step of the run failed or
was restarted.

After the run, ``make signoff`` was given a first step that checks that
memory and swap together reach 72 GB and stops at once otherwise (``make
release-memory``). Its bad-input target, with a bound of 100,000 GB, failed
the check. The step has not been through a release run.

Verdicts
--------

The five verdicts are given below, each from its run's last line.

.. code-block:: text

   SIGNOFF OPEN bsf_chip (not signed off): 28 passed; open: routing;
     not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bsf_chip_133 (not signed off): 29 passed; open: routing;
     not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN bsf_chip_133b (not signed off): 29 passed; open: routing;
     not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN bsf_chip_133s (not signed off): 29 passed; open: routing;
     not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN bsf_chip_133m (not signed off): 29 passed; open: routing;
     not applicable: rebuilt, levels, faults, record

The routing item is the tool row of signoff/pending in all five: its
top_layer item counts the 55 port nets whose only shapes above Metal5 are
the bond pads' terminals. The other items of routing passed.

The figures of r133s's and r133m's sign-offs are given below. They equal
those of runs r133s_1 and r133m_1.

=================================  ==================  ==================
Figure                             r133s               r133m
=================================  ==================  ==================
Setup slack                        +0.084 ns           +0.073 ns
Hold slack                         +0.043 ns           +0.043 ns
Power at the workload              49.46 mW            49.47 mW
Synthesized cells (size)           50,785              50,855
Spare area, share of the core      15,622 um2, 0.444%  (r133s's)
Goals                              8 of 8 items        7 of 7 items
Cells added, removed, resized,     1,120 (spares), 0,  0, 0, 0, 0
moved                              0, 0
Frozen                             12 of 12 items      12 of 12 items
Mutants, survivors                 3 (6, 20, 23)       4 (6, 20, 23, 95)
=================================  ==================  ==================

Survivor 95 of r133m's draw is the loader's ``set_b_empty[1]`` stuck at 0,
as in run r133m_1, and the mutant check passed with it.

Own checks
----------

Every own check passed on the five revisions, each with its bad-input
target, and none printed "own check failed" or "function check failed".

==========================  ==============  ==============  ==============  ==============  ==============
Check                       Base            r133            r133b           r133s           r133m
==========================  ==============  ==============  ==============  ==============  ==============
Utilization                 54.22%          54.22%          54.33%          54.75%          54.75%
Own static drop (VDD, VSS)  2.337, 2.246%   2.425, 2.333%   2.426, 2.333%   2.433, 2.333%   2.433, 2.328%
clk_core skew, rising,      0.427, 0.248,   0.425, 0.250,   0.422, 0.255,   0.421, 0.255,   0.421, 0.247,
slow, typ, fast (ns)        0.206           0.207           0.214           0.214           0.209
Clock check, every corner   pass            pass            pass            pass            pass
and edge
Scan shift (chain lengths)  2,484 / 2,484   same            2,492 / 2,492   2,492 / 2,492   2,493 / 2,492
                            / 2,482 / 458                   / 2,490 / 466   / 2,490 / 466   / 2,491 / 467
Chain check                 pass            not run         pass            pass            pass
Reset-x, TopMetal2, top     pass            pass            pass            pass            pass
layer
Release hashes              not run         not run         1.0: 6 OK       1.1: 8 OK,      r133s: 2 OK
                                                                            r133s: 2 OK
Masks                       not run         not run         not run         not run         14 of 377
                                                                                            layers, none
                                                                                            below Metal1
r133m function checks       not run         not run         not run         not run         pass, 23 of 23
==========================  ==============  ==============  ==============  ==============  ==============

Release check
-------------

``signoff run signoff/bsf_chip_133m.toml --release -j 8`` ran on this
run's database after the run ended, with runs/signoff.csv as committed at
21a4c11, and took 1,125 s. It gave SIGNOFF FAIL with 30 checks passed and
routing, the tool row, as the only failed check, since the release bars take
no open row. The record check compared 20 figures with runs/signoff.csv and
passed. The kit's extra DRC rules were left out, as for any release of over
10,000 cells.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 458 s
           fail top_layer: 55 nets above Metal5: clk_core on TopMetal2 at
           375.000 105.000 um, clk_if on TopMetal2 at 469.000 105.000 um, ...
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL bsf_chip_133m (not signed off): 30 passed; failed: routing;
     not applicable: rebuilt, levels, faults

An earlier ``--release`` of r133m, started at 18:49 on the build of run
r133m_1 while this run was in its sign-off phase, was killed by the kernel
for want of memory at 19:11 (section "Memory") and gave no verdict.

CI
--

``.ci/run`` with an empty HOME passed from clean clones, each with build/
linked to an empty folder. With the build files of commit 2d6cac1 (after
release 1.2, with the new r133m bench steps and the memory check), it passed
in 1,434 s beside the release check and in 1,446 s on an idle machine. The load stayed near four of the 15 cores, since the mutant
runner built and ran one mutant at a time, and r133b's and r133m's mutants
of the changed lines took 14 and 16 min. With mutants three at a time, two
threads each (commit 08aef96), CI passed in 978 s (16 min 18 s) on an idle
machine, with 20 of 20 and 24 of 24 mutants caught as before.
