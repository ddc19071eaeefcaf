Run l2_route_2: tree-stage test-input repair, and the routed stage
===================================================================

The run is ``make l2-gds`` from the tree stage, at commits a35d992 to
17e869f, on the placement of run l2_place_1. It took the routed stage of
run l2_route_1 to its end, which that run had left at a global-route
overflow, and fed the closing rounds (run l2_close_1).

Test-input repair at the tree stage
-----------------------------------

Run l2_signoff_1 read a slew of 5.8 ns at slow on the clock-gate copies'
test input, which the resizer leaves alone while ``test_mode`` is held by
case analysis. The first attempt freed ``scan_en`` and ``test_mode`` for a
``repair_design`` at the tree stage, after the gate copies are placed. That
repair also buffered every long wire of the design:

.. code-block:: text

   [INFO RSZ-0034] Found 57 slew violations.
   [INFO RSZ-0037] Found 556 long wires.
   [INFO RSZ-0038] Inserted 1029 buffers in 574 nets.
   total displacement     287562.5 u
   max displacement          830.2 u

Global routing on that tree ran its 50 extra iterations for 37 minutes and
ended far from clean, with the overflow in the state column (x 1,700 to
2,440 um, y 1,000 to 1,600 um):

.. code-block:: text

   Total          3735999       1042646           27.91%            20 / 10 / 5093
   [INFO GRT-0018] Total wirelength: 9649411 um

The stage was stopped before detailed routing. The repair was taken out of
the tree stage, which is back at commit 73ae207's script, and the routed
stage's two electrical repairs now run with both inputs freed. The tree
stage then repeated run l2_clock_1 exactly at 12 threads (174 balance
buffers, setup +0.081 ns and hold +0.027 ns after repair), global routing
repeated its 909,512 of demand with no overflow in 3 min 38 s, and the
routing stage's database was the one of run l2_route_1, so detailed routing
did not run again.

Routed stage
------------

The routed stage repairs the routed database on its own extraction and
routes the changed nets again. In run l2_route_1 its global route had
stopped on one tile (GRT-0116). This time it left two tiles over, at the
top left corner of state bank 2, where 25 placement buffers of state pair
1's input channel stand within 20 um:

.. code-block:: text

   eco: 5490 nets rerouted
   eco: 2 overflowing tiles after global routing
   comment: capacity:1 usage:2 overflow:1
   bbox = (1670.4000, 1159.2000) - (1677.6000, 1166.4000) on Layer -

The stage now leaves up to ten such tiles to the detailed router. Its first
round routed clean, but the next round stopped at once (DRT-0352, input
route guides are congested), since the antenna repair's own incremental
route had marked the guides congested at those tiles. Every antenna round
now makes the guides again with the overflow allowed. Rerun, the stage
ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 63 net violations.
   [INFO ANT-0002] Found 19 net violations.
   [INFO ANT-0002] Found 5 net violations.
   [INFO ANT-0002] Found 0 net violations.

Its timing, from flow_l2/eco.tcl's report:

.. code-block:: text

   routed, extracted, before repair
     slow  setup wns  -0.253 tns    -1.969   hold wns  -0.008 tns    -0.008
     fast  setup wns   3.875 tns     0.000   hold wns  -0.214 tns    -2.254
   func repaired
     slow  setup wns   0.068 tns     0.000   hold wns   0.183 tns     0.000
     fast  setup wns   3.915 tns     0.000   hold wns   0.100 tns     0.000

Clock tree after the skew trim
------------------------------

The routed stage's skew trim added 49 buffers ahead of early branches. The
clock check (scripts/clock_check.py) on the routed database and its own
extraction, without derates:

.. code-block:: text

   Corner  Parasitics  Registers  Gates  SRAMs  Edge   Min ns  Max ns  Skew ns  Result
   slow    spef            10228    328     12  rise    1.634   2.850    0.688  FAIL
                                                fall    2.306   3.551    0.759
   typ     spef            10228    328     12  rise    1.107   1.898    0.446  PASS
                                                fall    1.553   2.369    0.503
   fast    spef            10228    328     12  rise    0.804   1.363    0.326  PASS
                                                fall    1.090   1.661    0.358

The trim made the tree worse at slow: before it (run l2_route_1) the
latest sink was at 2.748 and 3.387 ns. The latest sink is now a flop of
lane 0's large-term multiplier, with three trim buffers ahead of branch
``clkbuf_2_0_0`` and a fourth ahead of ``clkbuf_3_0_0``. The trim counts
each buffer at the tree stage's step of 0.10 ns, but the 49 trim buffers
read 0.096 to 0.244 ns at slow on the sign-off's extraction (mean 0.138),
so the branch it delayed overshot the latest sink by 0.10 ns. Counting the
trim at 0.14 ns a buffer is the next change. It was written as a60160b and
reverted, so that the closing rounds could run on this routed database in
this session, and it has not run.

Not done
--------

The falling insertion of 3.551 ns is over the 3.5 ns limit and the skew at
slow is over 0.6 ns on both edges. Both stay open for the derivative's
closure.
