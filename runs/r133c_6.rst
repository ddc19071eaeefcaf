Run r133c_6: r133c's comparison gated past the pair change's first gates, on spares chosen for timing
=====================================================================================================

The run is ``make r133c`` at eight threads on three cores, from r133m's
routed database as before. It is the fourth attempt at r133c's setup.

Cause
-----

Run r133c_5's slowest path at slow spent 5.5 ns in the mend's cone. Four of
its wires, each driven by a unit-size spare nand2_1 or nor2_1, carried 35 to
123 fF and took 4.7 ns of it:

.. code-block:: text

   3.8509 v u_core.u_ring.config_core[24]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   4.4806 ^ spare_4_0_9/Y (sg13g2_nor2_1)        35.2 fF
   5.3365 v spare_5_0_6/Y (sg13g2_nand2_1)       75.9 fF
   6.9085 ^ spare_4_1_9/Y (sg13g2_nor2_1)       122.8 fF
   8.5344 v spare_4_1_7/Y (sg13g2_nand2_1)      111.1 fF
   ...
   9.3951 v spare_4_3_9/Y (sg13g2_nor2_1)       a_valid
   9.7523 ^ _57622_/Y (sg13g2_inv_1)
  11.4280 v u_core.u_control.fit_conv[8]$_DFF_PN0_/D     slack -1.643

The spares had been chosen by wire length alone, and a_valid then ran
through r133m's own inverter, NOR3 and NAND before the pair change's buffer
tree.

Fix
---

eco/r133c/mend.py leaves _57622_ and _57703_ on a_ready and gates the
outputs of _57665_ and _57703_ with the comparison instead, each by an
inverter and a NAND or NOR, and gives _57622_'s other load a_valid_n. Every
endpoint still simulates equal to the synthesis of r133c's RTL. The new
eco/r133c/place.py chooses the spares by annealing an estimate of each path
at slow: the registers' arrival and the reconnected pins' required times are
read from r133m's timing, and each spare's delay is an intrinsic part plus
its drive resistance times its net's capacitance.

.. code-block:: text

   mend: 58 cells, 1 of a_ready's 5 loads take a_valid, 3 pins past them move to gated nets
   remap: 68 cone cells on spare types
   place: start, estimated worst lateness 1.571 ns
   place: chosen, estimated worst lateness 0.270 ns
   spares used 77 (0 registers), tie nets removed 3
   r133c: 148 nets to route, 3 nets removed

Two antenna violations took two spare diodes in the first round, and no
gate-area round was needed.

Result
------

The table gives the timing of r133c on the sign-off's parasitics
(build/r133c/end_func.rpt).

==========================  ==================  ==================
Figure                      r133c_5             r133c_6
==========================  ==================  ==================
Setup at slow, func         -1.643 ns           -0.475 ns
Setup TNS at slow           -42.524 ns          -3.055 ns
Endpoints that miss         44                  11
Setup at typical, fast      +2.125, +4.177 ns   +2.808, +4.474 ns
Hold at slow, typ, fast     +0.256, +0.141,     +0.256, +0.141,
                            +0.044 ns           +0.044 ns
Spares used                 91                  77
==========================  ==================  ==================

The estimate was 0.2 ns more hopeful than the extraction. Two other
gatings were tried on the estimate alone, not routed: after _57666_ in
place of _57665_ (0.78 ns late) and after _57744_ as well (0.47 ns late),
since those gates' other inputs arrive at 8.28 and 8.26 ns at slow. The miss stays in signoff/pending, and the worst endpoint is
k_exp[5].
