Run r133c_4: clamp off the comparison path and spares near the cone, 1.9 ns over
================================================================================

The run is ``make r133c`` at eight threads with two changes from run
r133c_3, both judged first on placement parasitics
(``estimate_parasitics -placement`` on the patched database, slow, func).

Changes
-------

eco/r133c/mend.py compares bits 9:0 both with start_width and with 512 and
lets the clamp condition pick one at the end, so that its OR of seven bits
runs beside the comparison and not in front of it. eco/r133c/apply.tcl
takes spares inside the box of the cone's fixed points widened by one
cluster pitch (200 um), and after the greedy choice moves cells to free
spares and swaps cells of one master while the wire from each cell to its
anchors and links gets shorter.

======================================  =====================  =======
Trial (placement parasitics)            Worst through a_valid  Kept
======================================  =====================  =======
r133c_3's cone and placement            -4.172 ns              (start)
r133c_3's cone, moves and swaps         -3.902 ns              no
r133c_3's cone, box, moves and swaps    -4.206 ns              no
clamp at the end, r133c_3's placement   -1.883 ns              yes
clamp at the end, box, moves and swaps  -0.915 ns              yes
as above, squared wire lengths          -1.087 ns              no
======================================  =====================  =======

Result
------

79 spares (73 and 6 buffers), 138 nets routed, no DRC or antenna violation
after one diode round. The extracted timing is 1.0 ns below the placement
estimate, as in run r133c_3 (build/r133c/end_func.rpt):

.. code-block:: text

   corner setup wns   setup tns   ends    hold wns
   slow      -1.935     -54.373     44       0.256
   typ        1.987       0.000      0       0.141
   fast       4.081       0.000      0       0.045

   prep_width[8]/Q        0.853    3.890
   spare_7_0_7/Y (nand2_1, 0.150 pF)   1.129    6.918
   spare_4_1_5/Y (a21oi_1, 0.089 pF)   1.527    8.445
   spare_4_3_9/Y (a_valid)             0.527    9.316
   _57714_/Y -> fit_conv[8]/D                  11.729   slack -1.935

By start, the worst slack through a_valid is -1.935 ns from prep_width,
-0.956 ns from the configuration (warm_enable) and +1.257 ns from a_ready.
By the moved load it is -1.935 ns through the pair change (``_57622_``),
-1.258 ns and -0.606 ns through two other gates of the change, and
+0.154 ns into a_ready's own input.

Its netlist carries run r133c_3's inverted start_width bit 12 and is not
equivalent to r133c's RTL (run r133c_5).

This is the third attempt at r133c's setup, after runs r133c_2 and r133c_3,
so the miss stands in signoff/pending (bsf_chip_133c:slack) with this
figure, and r133c goes on to sign-off and hand-off from this database.

Not tried
---------

* A cut later in the pair change: the change's own gates after a_ready
  (``_57622_``, ``_57665_``, ``_57666_``) compute the old term, and one gate
  at the root of its buffer tree takes the stale comparison. That moves the
  AND past about 1.1 ns of logic, less its own delay.
* A two-cycle path from prep_width and prep_warm through the comparison.
  These registers change only when the start-value request fires, which
  needs a_ready low, and a_ready stays low until the preparation ends many
  cycles later, so a_valid does not depend on them for at least two cycles.
  It would need a proof or a bench assertion and an SDC of r133c's own.
* A timing-driven choice of spares, weighting the nets of the slowest path.
