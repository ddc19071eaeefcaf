Run l2_route_1: global and detailed routing of the derivative
=============================================================

The run is ``make l2-groute l2-route`` at commits c45e0ed to 73ae207 on the
tree of run l2_clock_1, then ``make l2-route-views``, which writes the
routed database's netlist, extraction, DEF and GDS for a whole sign-off of
it (run l2_signoff_1).

Global routing
--------------

The first global route, on the first placement, ended after its 50 extra
iterations with overflow, all of it in state pair 2's channel:

.. code-block:: text

   Metal2          450343        181302           40.26%             0 /  1 /  6
   Metal3          808451        311111           38.48%             8 /  0 / 103
   Metal5         1376578        187489           13.62%             6 /  0 / 119
   Total          3735999        921830           24.67%            15 /  2 / 234
   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO GRT-0303] Global routing runtime = 00:14:21

The congestion report put 74 overflowing tiles at both ends of that
channel, at x 1,700 to 1,740 um and 2,300 to 2,430 um. The legalizer had
left the pair's 128 select gates and capture flops in two bunches there,
although global placement had spread them along their bank pins, and the
other three pairs were spread. The stage was stopped, and flow_l2/
place_detail.tcl now moves each select gate and its flop back to its pin
after the first legalization (run l2_place_1). The global route then
converged:

.. code-block:: text

   Total          3735999        909512           24.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 8491161 um
   [INFO GRT-0303] Global routing runtime = 00:03:03

Its setup slack at slow on global-route parasitics was -0.437 ns at a single
endpoint (``u_control.stored[56]``, the state word captured into iteration
control), with the next at +0.057 ns. doc/images/l2_congestion.png shows the
map.

Detailed routing
----------------

The first detailed route read a global-route database that a second,
overlapping run of the same stage then replaced: a stage of a stopped make
had gone on running. Its result was routed from the tree before the fixed
balance target, and it was discarded. It had routed clean in 71 min on 8
threads, with 9 antenna nets left.

The second, on 12 threads (flow_l2/route.tcl, the one-lane stage), took 64
minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29339.
   [INFO DRT-0199]   Number of violations = 6802.
   [INFO DRT-0199]   Number of violations = 391.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 66 net violations.
   [INFO ANT-0002] Found 20 net violations.
   [INFO ANT-0002] Found 7 net violations.
   Total wire length = 6553091 um.
   Total number of vias = 684659.

Against the one-lane base (run closure_5) the wire is 1.47 times longer
(6.55 against 4.46 m). Every round ended with no DRC violation, and the
three antenna rounds left 7 nets, which the repair stages do not take up.

Routed timing and tree
----------------------

With the stage's own extraction (flow_l2/routed.tcl on the routed database)
the design reads:

.. code-block:: text

   7.5188  slow  setup wns  -0.233 tns    -1.819   hold wns  -0.008 tns    -0.008
   7.5188  fast  setup wns   3.884 tns     0.000   hold wns  -0.214 tns    -2.281

The clock check on the same extraction at the slow corner:

.. code-block:: text

   Corner  Parasitics  Registers  Gates  SRAMs  Edge   Min ns  Max ns  Skew ns  Result
   slow    spef            10228    328     12  rise    1.552   2.748    0.654  FAIL
                                                fall    2.229   3.387    0.663

The falling insertion is 3.387 ns, 0.113 ns under the limit, against 3.721 ns
estimated on the placement, so the trunk and the branches extracted about
0.33 ns faster than estimated, as the budget expected (run l2_clock_1). The
skew of 0.654 and 0.663 ns is over the 0.6 ns limit before the routed
stage's trim, which balances the tree on this extraction.
