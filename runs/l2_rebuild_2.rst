Run l2_rebuild_2: the derivative's flow with the r133c patch
============================================================

The run is ``make l2-flow l2-views`` from the working tree that was then
committed as 120d6ef, with the same patches and flow files. Its derivative
sources take eco/r133c/rtl.patch after r133m's, at the derivative's pinned 12 threads. It ran beside the
one-lane base flow and ECO chain at eight threads on a new machine, so its
stage times are not comparable with run l2_rebuild_1's. The flow scripts
are those of release 2.0, unchanged.

Result
------

Synthesis gave 75,718 cells against 75,535 before the patch. The flow then
missed setup at slow from detailed placement on, and the third closing
round stopped in the resizer:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_070185_/Y'
     and net '_009928_' at grid (1623600, 997200): found route to 2 pins, expected 4
   Error: close.tcl, 156 RSZ-0074
   make: *** [l2/l2.mk:197: build/l2/flow/final/bsf_chip.odb] Error 1

So no final database, GDS or views were written, and no sign-off ran.

=========================  ========================  ================================
Stage                      Worst setup, slow, func   Release 2.0's flow (runs l2_*)
=========================  ========================  ================================
detailed placement         -0.233 ns                 +0.131 ns (l2_place_1)
clock tree                 -0.448 ns
routed stage               -0.562 ns
closing round 1 start      -1.077 ns, 26 endpoints
closing round 1 end        -0.659 ns
closing round 2 end        -0.765 ns, 3 endpoints
final round start          -0.654 ns, 6 endpoints    +0.070 ns signed off (l2_signoff_4)
=========================  ========================  ================================

Hold met at every corner throughout (+0.045 ns at fast after round 2), and
shift setup was +15.6 ns.

Path
----

The worst endpoint from detailed placement on is the state-word register
``stored`` of iteration control (bits 57 and 59). Read on round 2's database
with the final round's sign-off extraction at slow:

.. code-block:: text

   2.979 ^ u_core.u_control.pair_pick[3]$_DFF_P_/CLK
   3.433 v pair_pick[3]/Q, then six buffers (wire, place, max_length)
           with 0.48 and 0.62 ns input slews on two long nets
   6.131 ^ _094212_/Y (sg13g2_nand2_2)   0.331 pF, 1.060 ns slew
   8.880 v _094214_/Y (sg13g2_nand4_1)   0.120 pF, 2.191 ns slew, 1.774 ns
  10.241 v u_core.u_control.stored[57]$_DFF_P_/D after four more buffers
   9.587   data required time
  -0.654   slack (VIOLATED)

The pair select (``pair_pick`` one-hot, the AND-OR over the four state-pair
channels) and the ``stored`` register are spread over a long distance, and a
nand4_1 drives a long net.

Release 2.0's placement was rebuilt for comparison (``make
build/l2/flow/place_detail/bsf_chip.odb`` in a clean clone of fc02c78, which
gave the same +0.131 ns at detailed placement as run l2_place_1). The state
SRAMs stand at x = 1,682 um in both. The register positions in um:

=========================  ======================  ======================
Instances                  Release 2.0             With the r133c patch
=========================  ======================  ======================
``pair_pick`` (6)          x 2,085..2,144,         x 2,044..2,126,
                           y 503..665              y 382..484
``stored`` (77 and 83)     x 1,299..2,433,         x 877..2,416,
                           y 507..1,508            y 378..1,542
``stored[49]``             2,110, 650              1,109, 1,327
``stored[40]``             2,121, 586              1,649, 1,058
``prep_width`` (16)        x 1,970..2,077          x 2,045..2,123
ring ``config_core`` (42)  x 1,647..2,096          x 1,786..2,128
=========================  ======================  ======================

Bits 40 to 49 of ``stored``, which lie in the stored width and feed the
near test and the warm start values that go to the lanes in the west, were
pulled 500 to 1,000 um west of the state column, while the pair select that
drives them moved 100 to 180 um south towards the ring unit. In release 2.0
the same bits sat within 150 um of ``pair_pick``. The patch does not touch
``stored``. Its comparison reads ``prep_width`` and the ring unit's
``config_core``, and the changed netlist gave the global placer another
balance for the state word between its sources in the east and its loads in
the west. The closing rounds' setup repair, under the utilization cap of run
l2_area_1, did not size the nand4_1 up, and whether the cap stopped it was
not checked.

One trial at placement
----------------------

A region of type INCLUSIVE over x 2,000 to 2,450 um and y 430 to 700 um, the
place of these bits in release 2.0, held the 136 ``stored`` and
``pair_pick`` registers there (their y from 624 to 688 um). Detailed
placement then read -0.371 ns at ``stored[63]``, worse than -0.233 ns
without it, and the control unit's cells moved south as a whole (mean y from
1,504 to 970 um), so the region was taken out again and the path of that
trial was not read. A region for the registers alone is not the fix.

Next
----

Read the placed path of the patched netlist stage by stage against release
2.0's (the pair select's AND-OR cells, which carry no register name, and
the nets from the state pairs' read data), put the fix at what moved, check
the placed slack against release 2.0's +0.131 ns, and run the flow again. The derivative stays as signed off in
release 2.0 (commit fc02c78) until then, and that layout carries the
pair-configuration fault of specification 1.1.
