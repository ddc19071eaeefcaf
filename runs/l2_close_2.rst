Run l2_close_2: a third closing round without a clock trim
==========================================================

The run is ``make l2-gds`` with the flow of commit e8069c0, which holds the
third closing round (flow_l2/close.tcl takes ``CLOCK_TRIM``, l2/l2.mk runs
close_1 and close_2 with the trim and the last round, in
build/l2/flow/final, without it), on the routed database of run
l2_route_4. It answers the setup miss of run l2_signoff_3. close_1 and
close_2 repeated run l2_route_4's rounds exactly (the same repair reports
and counts at 12 threads). The final database and GDS were copied to
build/l2/final_3, with these hashes:

.. code-block:: text

   890a8fbbaa33fde23259f589b134f1de1a82594b6ae6be32d184f84d8682f1b1  bsf_chip.odb
   a9bafb56f850b45850c8a17dd5593eb0a0a400e7480f4360da1079d6dcceb5e4  bsf_chip.gds
   b5c7f5bbefdec7bb61f4e2be711057d3ca3841fbde10b3e3576f55d92043b89d  bsf_chip.v

The third round read close_2's extraction as the sign-off had:

.. code-block:: text

   corner setup wns   setup tns   ends    hold wns    hold tns   ends   width
   slow      -0.144      -0.144      1       0.155       0.000      0       0
   fast       4.311       0.000      0       0.014       0.000      0       0

   func setup wns before  -0.144 ns
   func setup wns after    0.042 ns
   func hold wns before    0.014 ns
   func hold wns after     0.031 ns
   shift hold wns after    0.031 ns

   round close_3: added 2, resized 5, moved 3, removed 0, nets rerouted 13
   all rounds: 147 added or moved of 97788 base cells, 0.150 % (limit 2 %)

Its reroute ended with 0 DRC violations and 0 antenna nets. Utilization is
54.77% (1,526,638 um2 of standard cells), and the own clock check on the
final database with its own extraction repeats run l2_route_4's figures
within 1 ps (skew 0.346 / 0.399 ns at slow, falling insertion 3.402 ns).
The instances of the three rounds are in l2/close_1_touched.txt,
l2/close_2_touched.txt and l2/close_3_touched.txt.

The sign-off's timing and layout groups, run as in run l2_signoff_3 on
build/l2/final_3 (``-j 8``, 298 s), now pass but for the routing tool row
and the goals that need the bench, which was not run:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 54 s
   PASS  electrical   19 of 19 items passed, 105 s
   PASS  slack        39 of 39 items passed, 105 s
   PASS  clocks       19 of 19 items passed, 170 s
   OPEN  routing      5 of 6 items passed, 298 s
   ERROR goals        1 of 4 items passed, 0 s
   figures: ... setup_slack_ns=0.069929 hold_slack_ns=0.031212 ...

Lock, design, size, placement, structure, crossings, equiv, grid,
parasitics, corners, constrained, sdc and exceptions passed as well.
Setup is +0.070 ns at slow and hold +0.031 ns at fast on the sign-off's
extraction. The groups that take hours (bench, coverage, mutants,
gatesim, rtl, macros, power, ir, drc, lvs) and the record have not been
run on this database.

Every own check ran on build/l2/final_3 with its bad-input target (the
floorplan check reads the grid stage's database, which this run did not
change, and passed earlier the same day), and every one passed:

.. code-block:: text

   RESET_X PASS (rtl)
   RESET_X PASS (netlist)
   SCAN_SHIFT PASS chain 0 length 3410
   SCAN_SHIFT PASS chain 1 length 3410
   SCAN_SHIFT PASS chain 2 length 3408
   SCAN_SHIFT PASS chain 3 length 467
   UTILIZATION 54.77
   IR_DROP VDD 2.211 26.53
   IR_DROP VSS 2.333 28.00
   TM2 spacing PASS
   TOP_LAYER PASS 96537 signal and clock nets read, 55 bond pad terminals allowed, no wiring above Metal5
   clock check PASS at slow, typ, fast
   CHAINS PASS (0 misses)

The pin margins and the hand-off folder were made on run l2_route_4's final
database, before this round, and not again.
