Run r133c_2: r133c routed on r133s's spares, 36 ns over at slow
===============================================================

The run is ``make r133c`` at eight threads, with the cone of run r133c_1
(r133m's and r133c's patches derived together against r133s's netlist, 363
cone cells and 434 spares). It changed only the antenna repair of
eco/r133c/route.tcl, and it is the first r133c with a routed database.

Antennas
--------

Two repairs were tried on the two nets that r133c_1 left over the ratio.
``repair_antennas -jumper_only`` at ratio margins of 80% and 95% found no
violation on the global route, so it placed no jumper. A probe of the diode
rounds then showed the cause. The nearest-free-diode rule had given the gate
spare_5_6_10/A (inv_1 on net r133m_221, a 1.3 mm net) diodes 550 um away,
because the two diodes of its own cluster had gone to nets whose gates lay
170 to 190 um away. The other gate (spare_2_2_9/A) lost its cluster's diodes
to nearby gates in the same way.

route.tcl now follows the three diode rounds with at most two gate-area
rounds: each gate still over the ratio takes both inputs of the nearest free
spare xor2_1 within 40 um, which adds 0.89 um2 of gate area against 0.24 um2
for the input of an inv_1 or nor2_1. The rounds went as follows.

.. code-block:: text

   diode rounds      78, 7, 2 pins over the ratio
   gate-area round   2 pins, then 0 antenna violations
   DRC               0

Timing
------

The routed layout misses setup by a wide margin (build/r133c/end_func.rpt):

.. code-block:: text

   corner setup wns   setup tns   ends    hold wns
   slow     -36.424    -857.487     56       0.255
   typ      -16.730    -350.115     33       0.141
   fast      -6.169     -94.061     33       0.041

   max slew, slow
   spare_6_9_6/A    2.51    7.58   -5.08 (VIOLATED)
   spare_9_1_6/B    2.51    7.51   -5.01 (VIOLATED)
   _57964_/Y        2.51    6.70   -4.19 (VIOLATED)

The worst end is a_ready's input, and the 56 missing ends are the pair
change's registers. The derived cone rebuilds the logic of all 40 changed
registers, so its 363 cells took spares in clusters up to nine rows apart,
and unit-size spares drive nets of one to two millimetres with slews of 5 to
7.6 ns. No repair on spares can win back 36 ns, so the cone itself had to
shrink.

Next
----

The change of r133c's patch is a product term: the pair change and the
waiting flag take ``a_ready && !a_stale`` where they took ``a_ready``, and
a_ready's own next state equals the old one with a_valid in place of
a_ready. The mend can therefore be built on r133m's netlist from the stale
comparison and one AND gate, with four of a_ready's five gate loads moved to
the new net (run r133c_3). The layout of this run is not kept.
