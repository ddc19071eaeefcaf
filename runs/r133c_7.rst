Run r133c_7: r133c's spare buffers chosen with the spares, on a slew-aware estimate
===================================================================================

The run is ``make r133c`` at eight threads, from r133m's routed database as
before, held to three cores while the derivative's sign-off ran and on all
fifteen after it. It is the fifth attempt at r133c's setup. The mend
(eco/r133c/mend.py, 58 cells, 68 spares after the remap) is run r133c_6's;
only the choice of spares and buffers changed.

Cause
-----

All 11 endpoints that missed in run r133c_6 shared one path. Its slowest
stage was an a21oi_1 driving 104 fF from cluster 6_1 to cluster 5_2, and
its 1.35 ns output slew slowed the next a21oi_1 to 1.0 ns:

.. code-block:: text

   3.618 ^ u_core.u_control.prep_width[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   4.147 v spare_4_0_3/X (sg13g2_xor2_1)          42 fF
   4.796 ^ spare_5_0_5/Y (sg13g2_a21oi_1)         40 fF
   5.313 v spare_5_1_11/Y (sg13g2_inv_1)          47 fF
   6.526 ^ spare_6_1_5/Y (sg13g2_a21oi_1)        104 fF   slew 1.347
   7.528 v spare_5_2_5/Y (sg13g2_a21oi_1)         46 fF
   8.240 ^ spare_5_3_9/Y (sg13g2_nor2_1)          39 fF
   8.737 v spare_4_3_6/Y (sg13g2_nand2_1)
  10.247 ^ u_core.u_control.k_exp[5]$_DFF_PN0_/D           slack -0.475

place.py had reckoned that net with cluster 6_1's spare buf_4, but
apply.tcl gave out the buffers afterwards, first come, and that buf_4 went
to another net whose driver stands in the same cluster. The estimate also
left out input slew and took 0.19 fF per um of half perimeter, where the
sign-off's slow extraction of r133c_6's spare nets reads 0.215 (median).

Fix
---

place.py's delay figures are fitted to every stage of the paths through
r133c_6's spares on the sign-off's slow extraction: a stage's delay is an
intrinsic part, a part per fF of load and a part per ns of input slew, and
its output slew grows with its load. On r133c_6's own choice of spares and
buffers the new estimate reads 0.473 ns late, against 0.475 ns at
sign-off. The annealing now chooses, together with the spares, the spare
buf_4 (if any) that drives each cone net, from every free buf_4 in the
cone's box, and apply.tcl connects exactly those. Eight seeds run side by
side (``--jobs``), and the best is taken in seed order.

.. code-block:: text

   place: seed 1, estimated worst lateness -0.542 ns, 8 buffers, arrivals 349.2 ns
   ...
   place: seed 8, estimated worst lateness -0.964 ns, 9 buffers, arrivals 356.3 ns
   place: start, estimated worst lateness 2.005 ns
   place: chosen, estimated worst lateness -0.964 ns, 9 buffers
   spares used 77 (0 registers), tie nets removed 4
   r133c: 146 nets to route, 4 nets removed

The route ended with 0 violations and no antenna violation after three
spare diodes (build/r133c/eco/diodes.txt). The first ``make r133c`` ended
with status 2 in the end-of-run timing report (eco/report.tcl on r133c's
database), whose log stops after the tool's banner with no message; run
again with nothing changed, the same target finished.

Result
------

The table gives the timing of r133c on the sign-off's parasitics
(build/r133c/end_func.rpt and end_shift.rpt).

==========================  ==================  ==================
Figure                      r133c_6             r133c_7
==========================  ==================  ==================
Setup at slow, func         -0.475 ns           +0.037 ns
Setup TNS at slow           -3.055 ns           0
Endpoints that miss         11                  0
Setup at typical, fast      +2.808, +4.474 ns   +2.915, +4.475 ns
Hold at slow, typ, fast     +0.256, +0.141,     +0.256, +0.141,
                            +0.044 ns           +0.044 ns
Setup, shift, slow          +16.242 ns          +16.244 ns
Spares used                 77                  77 (9 of them buf_4)
==========================  ==================  ==================

The worst path through a spare of the mend now has +0.834 ns at slow (the
estimate gave +0.964 ns). The chip's worst setup path, +0.037 ns, is
r133m's own, from pair_pick[0] to stored[58] through _63706_ (a nand2_1
driving 236 fF); it had +0.073 ns in run r133c_6. Its 36 ps loss was not
traced further.
