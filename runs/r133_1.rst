Run r133_1: ECO rounds to 7.5188 ns on closure_3's database
=============================================================

The run is ``make r133 BASE=<closure_3>/flow/final R133=build/r133_c3
ECO_CPUS="taskset -c 0-3" THREADS=4`` at commit 5b59744 (eco/ unchanged
since 988fde3). Its base is the final database of run closure_3, which is
not signed off at 7.8125 ns (records closure_3 and signoff/pending), so the
run shows the ECO rounds at work on a real routed base and is not the
133 MHz revision of a closed one. Each round times both modes at every
corner with the sign-off's own extraction of the database that it edits.

Round 1
-------

Round 1 may only resize cells. It started from nine setup misses at the
slow corner in func, all in the solver's best-slot registers, whose paths
start at ``best_pick``. Shift met at every corner.

.. code-block:: text

   round 1 start, .../flow/final/bsf_chip.odb
   mode func, clk_core 7.5188 ns
   corner setup wns   setup tns   ends    hold wns    hold tns   ends
   slow      -0.490      -2.302      9       0.177       0.000      0
   typ        2.808       0.000      0       0.121       0.000      0
   fast       4.517       0.000      0       0.015       0.000      0
       -0.490  u_core.u_solver.best_slot[51]$_DFF_P_/D
       -0.418  u_core.u_solver.best_slot[54]$_DFF_P_/D
       -0.390  u_core.u_solver.best_slot[35]$_DFF_P_/D

It resized 16 cells (five ``best_pick`` flops to sdfrbpq_2, seven
placement buffers to buf_2, two inverters and two a21oi), and legalization
moved three of them; 48 nets were rerouted. The list is
eco/round_1_touched.txt, written by eco/finish.tcl.

Round 2
-------

Round 2 may also buffer. It started from the sign-off's extraction of
round 1's database, found no miss in either mode at any corner, and
changed nothing (eco/round_2_touched.txt holds only its header).

Figures
-------

The worst slack before the first round and after the last is given below
in ns, from build/r133_c3/summary.rpt.

======  ======  ============  ===========  ===========  ==========
Mode    Corner  Setup before  Setup after  Hold before  Hold after
======  ======  ============  ===========  ===========  ==========
func    slow    -0.490        +0.025       +0.177       +0.182
func    typ     +2.808        +2.931       +0.121       +0.120
func    fast    +4.517        +4.517       +0.015       +0.017
shift   slow    +16.527       +16.527      +0.227       +0.225
shift   typ     +17.708       +17.708      +0.121       +0.120
shift   fast    +18.376       +18.376      +0.015       +0.017
======  ======  ============  ===========  ===========  ==========

Three instances were moved and none added, 0.004% of the base's 69,739
standard-cell instances (the sign-off's placed cells: fill, pads, I/O
filler, corners, bond pads and macros left out), against the limit of 2%.

Not run
-------

The revision's whole sign-off (signoff/bsf_chip_133.toml), its own checks
and its hand-off views were not run on this database. The sign-off's
electrical misses of the base (SRAM pin slew and capacitance) are in the
rounds' start reports and were not in the rounds' scope.
