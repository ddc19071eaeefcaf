Run r133c_1: metal-only change r133c on the spares of r133s
===========================================================

The run is ``make r133c`` at eight threads on the build of run
clock_corner_1 (the base and the ECO chain to r133s rebuilt from committed
files on a new machine). It builds r133m's change and r133c's mend of the
pair configuration (specification 1.1 and 11.7) from r133s's spares and
existing nets, in metal and via layers alone.

Change
------

eco/r133c/rtl.patch, over r133m's patches, adds to iteration control:

.. code-block:: text

   a_stale = (prep_warm != cfg_warm_enable) || (prep_width != lim_width)
   a_valid = a_ready && !a_stale
   change and waited_hold take a_valid in place of a_ready
   a_ready <= 0 when a_ready && a_stale

The synthesis of the changed RTL gave 50,845 cells. eco/r133b/derive.py
against r133s's routed netlist, with eco/r133m/logic_netlist.py's copy:

.. code-block:: text

   derive: pass 5, 132 taps proved, 0 failed
   derive: 40 changed endpoints, 199 cone cells, 3 new registers, 34 reconnected pins, 132 taps
   remap: 363 cone cells on spare types: 49 sg13g2_a21oi_1, 88 sg13g2_inv_1, 17 sg13g2_mux2_1,
          125 sg13g2_nand2_1, 77 sg13g2_nor2_1, 7 sg13g2_xor2_1

r133m's own cone was 8 endpoints and 9 spare cells. The pair change
(``change``) feeds the slot timer, the pair registers and the first fit's
registers, 40 register inputs in all, and the synthesis of the new term
gives each of them new logic that no net of r133s carries, so the cone grew
by about 190 cells. eco/r133c/apply.tcl (r133m's, with r133c's names) took
434 spares, 3 of them flip-flops, and released 39 tie nets.

Routing
-------

The first route (eco/r133c/route.tcl, r133m's with r133c's names) routed
732 nets with no DRC violation, but 72 nets broke the antenna ratio, most
of them long nets into far spares. The first round of spare diodes
left 7. In the next round the reroute stopped:

.. code-block:: text

   [ERROR DRT-0222] Pin spare_5_6_17/L_LO is not visited by any guide
   Error: route.tcl, 117 DRT-0222

Both diodes of some clusters had been taken, so their tie net kept only the
tie cell's output. route.tcl now removes such a net, as apply.tcl does. The
second route went through three diode rounds (72, 7 and 2 nets) and stopped
on two nets whose gates keep a cumulative ratio of 245 against 200 at
Metal4. The nearest free diodes lie far away and join the net above the
gate's own Metal4 run:

.. code-block:: text

   Net: r133m_221    Pin: spare_5_6_10/A (sg13g2_inv_1)
   Net: r133m_166    Pin: spare_2_2_9/A (sg13g2_nor2_1)
   Error: route.tcl, 125 r133c: antenna violations left after three rounds

The third route gave the nets that the diodes leave over the ratio layer
jumpers (``repair_antennas -jumper_only`` on their global routes), the one
repair that adds no cell. The global route's estimate of the two nets was
under the ratio, so no jumper was placed and the same two nets failed:

.. code-block:: text

   [INFO GRT-0012] Found 0 antenna violations.
   [INFO ANT-0002] Found 2 net violations.
   Error: route.tcl, 140 r133c: antenna violations left after three rounds and jumpers

A fourth route ran the jumper repair with a ratio margin of 50%, and the
global route's estimate of the two nets still showed no violation, so the
same two nets failed again at the same ratio. r133c therefore has no routed
database yet, and its GDS, extraction, timing, clock check, sign-off and
own checks were not run.

Note that the patch nets carry names such as ``r133m_221``, which
eco/r133m/remap.py gives its cells and nets; they are r133c's nets.

Next
----

The two gates are spare_5_6_10 (inv_1, net r133m_221) and spare_2_2_9
(nor2_1, net r133m_166). Both gates see a long Metal4 run (partial ratio
137 on r133m_221). Another spare for those two cells, or a detailed route of
the two nets with the Metal4 run at the gate kept short, are the next
steps. The size of the cone (40 endpoints) also puts r133c's setup at risk,
which only its extracted timing will show.
