Run l2_signoff_1: first whole sign-off of the derivative
========================================================

The run is ``signoff run signoff/bsf_chip_l2.toml -D
revision=build/l2/flow/route_views -j 11`` at commit 9833750, on the routed
database of run l2_route_1 with its own views (``make l2-route-views``),
and the derivative's own checks on the same database, side by side. It is
the derivative's first full pass: placement with scan and spares, the clock
tree, routing, fill and GDS. The routed stage's clock trim and repair and
the two closing rounds on the sign-off's extraction, which follow in the
flow, were not part of it, so the timing, slew and skew items judge a
database that the flow repairs further. They ran beside it: the routed
stage's repair on extraction met setup (+0.068 ns at slow) and hold
(+0.100 ns at fast) before its reroute, whose global route then stopped on
a single overflowing tile (GRT-0116, at about x 1,600, y 1,100 um, at state
pair 1's channel mouth), so the routed, closing and final stages have not
run.

Sign-off
--------

The items as they ended:

.. code-block:: text

   PASS  lock, design, size, bench, placement, structure, crossings, equiv,
         grid, coverage, parasitics, corners, macros, constrained, sdc,
         clocks, exceptions, power, rtl, ir, mutants, gatesim, lvs
   PASS  lvs          24 of 24 items passed, 2532 s
   FAIL  antenna      0 of 1 items passed, 98 s
         fail nets: 7 nets break an antenna rule: ... net24646 on Metal4 at state_pair_0_input_34/A (ratio 265.61, at most 200.00)
   FAIL  electrical   7 of 19 items passed, 218 s
         fail slew/func/slow_1p08V_125C: 292 pins over; worst clock_gate_copy_93/SCE 5.812 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 25 pins over; worst place24648/X 465.6 fF (at most 300)
   FAIL  slack        32 of 39 items passed, 226 s
         fail setup/func/slow_1p08V_125C: -0.71568 ns (at least 0), u_core.u_control.write_state[1]$_DFF_PN0_/Q to u_core.u_control.u_wdata_gate.u_cell/GATE; 63 of 22349 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.17296 ns (at least 0), u_core.u_control.sb_addr[1]$_DFF_PN0_/Q to u_core.g_state_bank[0].u_bank.u_sram/A_ADDR[1]; 45 of 22279 endpoints miss
   FAIL  routing      5 of 6 items passed, 610 s
         fail top_layer: 55 nets above Metal5: clk_core on TopMetal2 at 402.000 105.000 um, ...

The failing items by class are:

=============  ==================================================================  =================================================
Class          Figure                                                              Cause and next step
=============  ==================================================================  =================================================
Routing        top_layer: the 55 bond-pad terminals                                The tool row of every revision; make top-layer
                                                                                   passes
Antenna        7 nets, ratio up to 265.6 against 200                               Left by the routing stage's three rounds
Electrical     292 pins over slew at slow, worst 5.81 ns on the clock-gate         The tree stage added 270 gate copies after the
               copies' test input; 25 over capacitance, worst 466 fF               repair of the test input. flow_l2/cts.tcl now
                                                                                   repairs it (commit a35d992), not yet run
Setup          -0.716 ns at slow, 63 endpoints, the clock-gate enables             Long enables to the copies; the routed stage and
                                                                                   the closing rounds repair setup on extraction
Hold           -0.052, -0.150 and -0.173 ns at slow, typical and fast, the         SRAM address hold; repaired by the same stages
               state-bank address
=============  ==================================================================  =================================================

The kit's DRC deck was still running 73 minutes into the run, when the run
was left, so the drc item, the goals and the record, and with them the
verdict, were not reached. None of the failing items calls for an RTL
change, so the derivative's RTL is frozen with the patch of commit ad79872.

Own checks
----------

The own checks on the same database:

.. code-block:: text

   FLOORPLAN PASS (0 misses)
   CHAINS PASS (0 misses)
   SCAN_SHIFT PASS chain 0 length 3410
   SCAN_SHIFT PASS chain 1 length 3410
   SCAN_SHIFT PASS chain 2 length 3408
   SCAN_SHIFT PASS chain 3 length 467
   RESET_X PASS (rtl)
   RESET_X PASS (netlist)
   UTILIZATION 54.66
   IR_DROP VDD 2.192 26.30
   IR_DROP VSS 2.336 28.03
   TM2 spacing PASS
   TOP_LAYER PASS 94983 signal and clock nets read, 55 bond pad terminals allowed, no wiring above Metal5

   Corner  Parasitics  Registers  Gates  SRAMs  Edge   Min ns  Max ns  Skew ns  Result
   slow    spef            10228    328     12  rise    1.552   2.748    0.654  FAIL
                                                fall    2.229   3.387    0.663
   typ     spef            10228    328     12  rise    1.046   1.963    0.565  PASS
                                                fall    1.494   2.377    0.565
   fast    spef            10228    328     12  rise    0.754   1.494    0.502  PASS
                                                fall    1.040   1.753    0.495

The bad-input targets of the floorplan, chain (broken chain and untied
spare), scan shift, utilization, static IR and top-layer checks failed as
they must. Two could not plant their faults on the derivative: the reset
check's finds no flop with a reset on res_data[0]'s net, which a repair
buffer now drives, and the TopMetal2 check's finds no free place for its
lines on the denser grid. Both are listed in signoff/pending.

The own static drop of 2.192% on VDD and 2.336% on VSS is below r133m's
2.433% and 2.328% at about 1.4 times the current, which the denser grid of
specification 12.6 was derived for (the estimate was about 2.55%). The
clock insertion meets 3.5 ns at every corner on both edges, with 0.113 ns
to spare falling at slow. The skew at slow is over 0.6 ns before the routed
stage's trim.

The first run of the own checks was stopped: the TopMetal2 check's make
target, pointed at this database, found the tree stage's script newer than
the routed database and began to rebuild the tree. The remaining checks ran
their scripts directly on the same files.

Memory
------

The checks run directly recorded a peak of 1.0 GB. The sign-off's own peak
is recorded only when it ends, and it had not ended.
