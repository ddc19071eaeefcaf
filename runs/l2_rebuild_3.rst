Run l2_rebuild_3: derivative with the pair select in the state channels
=======================================================================

The run is ``make l2-flow l2-views`` at twelve threads on the r133c-patched
sources, from the floorplan on. It follows run l2_rebuild_2, whose setup at
slow was missed from detailed placement on, on the path from the pair select
(``pair_pick``) through six buffers and a NAND4 of 3.8 ns slew into the
state word register ``stored``.

Cause and fix
-------------

Each state channel's exclusive fence holds the pair's capture registers,
clock gate and bank ties, but its bit of the pair select was placed by the
global placer among the control unit, 500 to 1000 um away. The select fans
out to every capture register of its pair, so the whole path was one long
wire. flow_l2/floorplan.tcl now puts the pair's ``pair_pick`` bit into the
channel's fence as well, which adds two cells per channel (545 where there
were 543).

The flow then stopped at the sign-off extraction of the first closing round:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 96081 loaded nets have no or partial parasitics
        (unrouted or open?): spare_6_0_tie1

OpenROAD's extraction of the ECO route showed the tie net in two pieces, with
the spare a21oi's inputs A1 and A2 on neither, although the detailed router
had ended with no violation and no spare had moved. The cause inside the
router was not found. A new stage, flow_l2/connect.tcl, finds the nets whose
drivers reach some loads and not others (``report_parasitic_annotation`` on
an extraction in a session of its own), routes them again, and fails if the
written database still has one. On this run it found and rerouted that one
net, and the check of its result found none.

Results
-------

The table gives the worst setup slack at slow in mode func at each stage.

=========================  ======================  ======================
Stage                      l2_rebuild_2            l2_rebuild_3
=========================  ======================  ======================
detailed placement         -0.233 ns               +0.040 ns
clock tree, repaired       -0.448 ns               +0.130 ns
global route               (not recorded)          +0.166 ns
routed stage               -0.562 ns               -0.180 ns
closing round 1 end        -0.659 ns               +0.059 ns
closing round 2 end        -0.765 ns               +0.052 ns
final round                stopped (RSZ-0074)      +0.065 ns
=========================  ======================  ======================

The closing rounds are timed on the sign-off's extraction. Hold after the
final round is +0.192 ns at slow and +0.052 ns at fast, and shift setup is
+17.2 ns at typical. The rounds added or moved 65 of 97,444 base cells
(0.067%). The ECO route needed five antenna rounds and ended with one pin
over the flow's ratio margin, which is judged by the sign-off's antenna
check.

Unchecked
---------

The cause of the open tie net inside the detailed router is not known, and
the connect stage repairs its effect only. The sign-off of this layout is
run l2_signoff_5.
