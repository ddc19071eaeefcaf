Run l2_place_1: placement of the derivative
===========================================

The run is ``make l2-place_global l2-place_detail`` at commits ad79872 and
c45e0ed, on the floorplan of run l2_floorplan_1, followed by
``signoff run signoff/bsf_chip_l2.toml --early`` on the placed database and
a timing report of both modes. It judges the derivative's RTL against the
placement gate of the specification (12.4): at the slow corner with scan
flops, clock gates, 5% OCV and uncertainty in, the worst setup slack must be
at least -0.376 ns (5% of 7.5188 ns) in func and met in shift.

Global placement
----------------

flow_l2/place_global.tcl is the one-lane stage unchanged. It stitched four
chains and buffered the state-bank inputs in the channels:

.. code-block:: text

   scan: four chains stitched, lengths 3410 3410 3408 467
   state-bank inputs: 374 channel buffers
   worst slack max -1.395
   tns max -38.374

Sixty endpoints missed before any setup repair, 46 of them the state-bank
write data (``u_control.sb_wdata``), 11 its position and two its word
select. Their paths cross the core three times in wire buffers between
iteration control, the best-parameter registers and the state column. The
stage took 5 min 3 s on 8 threads.

Detailed placement and repair
-----------------------------

flow_l2/place_detail.tcl repairs setup with a margin of 0.10 ns. Its
report at 7.5188 ns, ideal clocks:

.. code-block:: text

   clk_core period 7.5188 ns, slow corner, placed, ideal clocks
   wns_ns 0.131
   tns_ns 0.000
   u_core.u_control.stored[61]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.862    6.731    0.131 (MET)
   u_core.u_control.sb_wdata[59]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.916    6.746    0.171 (MET)

The same database in shift mode (constraints/shift.sdc, 40 ns) reads a
worst setup slack of +17.18 ns. Both modes meet the gate, so the
derivative's patch needs no RTL change for timing: the lane multiply chain,
the broadcast and the solver have positive slack as placed. The broadcast
is registered in iteration control and again in each lane's parameter set,
as in the one-lane RTL. The state-bank write data is registered in
iteration control only. A second register at the channels would sit next to
the SRAM pins, whose input hold at the slow corner is up to 1.38 ns, and its
paths as placed have 0.17 ns to spare, so none was added.

The first placement put the select gates and capture flops of state pair 2
in two bunches at the ends of its channel, and the first global route
overflowed there (run l2_route_1). The stage now moves every select gate on
a bank output and the flop behind it to the x of that pin after the first
legalization. The stage took 76 s.

Early sign-off
--------------

The early run on the placed database (``--early``, 3 threads) gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  sdc          22 of 22 items passed, 123 s
   PASS  constrained  19 of 19 items passed, 123 s
   PASS  exceptions   3 of 3 items passed, 123 s
   figures: timed_endpoints=46185 exceptions=26 excepted_endpoints=3272 max_delays_ns=47.519
   SIGNOFF PARTIAL bsf_chip_l2 (not signed off): 4 passed

The 26 exceptions are those of the one-lane constraints. No new exception
was added.

Units as placed
---------------

doc/images/l2_placed.png shows the placed registers of each unit
(scripts/unit_picture.py). Lane 0 lies in the southwest and centre south,
lane 1 in the northwest and north, beside their spectrum pairs. The solver
lies along the state column's west side and in the southeast below it, and
iteration control between the lanes and at the column. The result port
settled in the northeast corner above the state column, next to the north
half of the east pads (res_data[15:8], res_valid, res_last, res_ready), as
it does on the one-lane part, not in the southeast of the plan's table.
