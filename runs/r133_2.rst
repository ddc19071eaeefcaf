Run r133_2: ECO rounds to 7.5188 ns on closure_4's base
=======================================================

The rounds are ``make signoff-r133 THREADS=8`` in the clone of run
closure_4 at commit 41f5e77, on the base's final database
(build/flow/final). Each round times both modes at every corner with the
sign-off's own extraction of the database that it edits.

Round 1
-------

Round 1 may only resize cells. It started from 12 setup misses at the slow
corner in func, all in iteration control, and from none in shift or at the
other corners.

.. code-block:: text

   round 1 start, build/flow/final/bsf_chip.odb
   mode func, clk_core 7.5188 ns
   corner setup wns   setup tns   ends    hold wns    hold tns   ends   width
   slow      -0.046      -0.291     12       0.253       0.000      0       0
   typ        2.815       0.000      0       0.137       0.000      0       0
   fast       4.447       0.000      0       0.043       0.000      0       0
       -0.046  u_core.u_control.stored[60]$_DFF_P_/D
       -0.044  u_core.u_control.fit_conv[8]$_DFF_PN0_/D
       -0.040  u_core.u_control.word_pick[5]$_DFF_PN0_/D

It resized four buffers (two buf_1 to buf_2, two buf_4 to buf_8), and
legalization moved three of them. Antenna repair added one diode, and eight
nets were rerouted. The list is eco/round_1_touched.txt, written by
eco/finish.tcl.

Round 2
-------

Round 2 may also buffer. It started from the sign-off's extraction of
round 1's database, found no miss in either mode at any corner, and changed
nothing (eco/round_2_touched.txt holds only its header).

Figures
-------

The worst slack before the first round and after the last is given below
in ns, from build/r133/summary.rpt.

======  ======  ============  ===========  ===========  ==========
Mode    Corner  Setup before  Setup after  Hold before  Hold after
======  ======  ============  ===========  ===========  ==========
func    slow    -0.046        +0.065       +0.253       +0.253
func    typ     +2.815        +2.926       +0.137       +0.137
func    fast    +4.447        +4.473       +0.043       +0.043
shift   slow    +16.241       +16.241      +0.253       +0.253
shift   typ     +17.512       +17.512      +0.137       +0.137
shift   fast    +18.249       +18.249      +0.043       +0.043
======  ======  ============  ===========  ===========  ==========

One instance was added and three moved, 4 of the base's 64,876 standard
cell instances (0.006%, limit 2%). The basis is eco/base_cells.py on the
base's database: placed standard cells, with fill, pads, I/O fillers,
corners, bond pads and macros left out. The sign-off of the revision is in
record closure_4.
