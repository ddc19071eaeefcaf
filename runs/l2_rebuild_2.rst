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
nand4_1 drives a long net. In release 2.0 the same path met at placement.
The patch adds a 16-bit comparison of ``prep_width`` with the clamped
``start_width`` from the ring unit's core-side image and of ``warm_enable``,
which ties iteration control's start-value registers to that image. Whether
that pull moved the control unit's cells, and with them the pair select,
has not been read from the placement yet. The closing rounds' setup repair
runs under the utilization cap of run l2_area_1, which may also keep it from
sizing the nand4_1 up; that was not checked either.

Next
----

Read the placed database's control unit, state column and ring unit against
release 2.0's placement, and put the fix at its cause (placement of the
pair select, or the comparison's inputs), then run the flow again. The
derivative stays as signed off in release 2.0 (commit fc02c78) until then,
and that layout carries the pair-configuration fault of specification 1.1.
