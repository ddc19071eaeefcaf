Run r133c_3: r133c's mend on r133m's netlist, 5.3 ns over at slow
=================================================================

The run is ``make r133c`` at eight threads. r133c is now made from r133m's
routed database, and its patch is no longer derived from a synthesis.

Change
------

r133c's RTL patch narrows one product term. The pair change and the waiting
flag take ``a_valid = a_ready && !a_stale`` where they took ``a_ready``, and
a_ready's next state with its new clear equals the old next state with
a_valid in place of a_ready. eco/r133c/mend.py therefore builds the
comparison and one AND gate on r133m's netlist, and moves gate inputs that
read a_ready to the new net. It tries each choice of a_ready's five gate
loads and keeps the one under which every register input and output port
simulates equal (4,096 random cycles) to the synthesis of r133c's RTL. Run
r133c_5 found that check blind to the comparison and the mend wrong in the
polarity of start_width bit 12:

.. code-block:: text

   mend: 52 cells, 4 of a_ready's 5 loads take a_valid, 26616 endpoints equal to the synthesis
   remap: 78 cone cells on spare types: 10 sg13g2_a21oi_1, 13 sg13g2_inv_1,
          28 sg13g2_nand2_1, 21 sg13g2_nor2_1, 6 sg13g2_xor2_1

The load left on a_ready is ``_57049_/B1``; its cone was not traced. The
same script stops when no load moves, as on the syntheses of r133m's and
r133b's RTL:

.. code-block:: text

   mend: no load of a_ready takes a_valid, so the synthesis has r133m's function

apply.tcl now takes only spares whose pins are all tied or open, since
r133m's 22 spares and 3 flip-flops already carry its change, and the
remap's names take the prefix r133c (eco/r133c/rename.py), since r133m's
database already holds nets named r133m. The revision's lists of used
spares, nets and diodes are r133m's followed by the mend's.

Result
------

89 spares (78 and 11 buffers), 158 nets routed, one diode round, no DRC or
antenna violation. Setup at slow (build/r133c/end_func.rpt):

.. code-block:: text

   corner setup wns   setup tns   ends    hold wns
   slow      -5.290    -201.840     45       0.256
   typ       -0.069      -0.069      1       0.141
   fast       2.800       0.000      0       0.045

The worst path runs from ``config_core[27]`` (start_width bit 12) through
the clamp's OR of bits 15:9, its buffered net of 11 loads, the comparison
and the OR tree to a_valid, and then 2.46 ns of r133m's pair-change logic.
Its 13 spares lie in clusters from x = 1,020 to 2,152 um, where every input
lies between x = 1,253 and 1,575 um. The clamp came first in the comparison,
and the greedy spare choice ran out of nand2_1 near the cone and sent the
last cells of the OR tree east, so the path crossed the die and came back.
