Run cts_5: clock gates moved up the tree
=========================================

Summary: variant c below was built into closure_1 and then dropped. Once
extracted, its tree came out 0.5 ns later than estimated and broke the
clock slew limit, and on the platform's wire figure the gate move made the
tree later, not earlier (see "After extraction").

The runs are the clock-tree stage (flow/cts.tcl) on one placed database
of commit 741283d, with eight threads for the stage and placement
parasitics for the clock check (``scripts/clock_check.py``, nominal
delays, from the clk_core pad's input pin). They decided the structure of
the tree that the closure run builds.

Cause
-----

In route_3 the slow corner's skew was 0.757 ns and the falling-edge
insertion 3.512 ns once extracted. Two causes were read off the paths.
The tree had been estimated with the platform's clock wire figure
(2.49 ohm/um), four times the resistance of the Metal4 and Metal5 that
its nets are routed on. And the builder hangs each clock gate on a leaf
net, the same depth as a free register, so a gated register sees the gate
and three or four buffer levels more (0.84 ns on the latest path of
route_3), and the balancing pass then delays every free branch to match.

The clock pad itself is asymmetric. The kit's sg13g2_IOPadIn takes
0.68 ns to fall at its fastest input and 0.79 ns at the board driver's
slew, against 0.13 ns to rise, so every falling-edge insertion is about
0.65 ns above the rising one. The falling limit therefore binds, and it
can be met only with a shallower rising tree.

Variants
--------

Three variants were built on the same placement. In the first (a) the
tree is estimated with the Metal4 and Metal5 figures and otherwise built as
in route_3. In the second (b) each clock gate whose branch ends later than
the free registers is moved up to the net that feeds its driver, past full
nets, before the delay balancing. The gates then reached the trunk, and
their long stubs loaded it. In the third (c) the same move stops at the
builder's own buffers and never reaches the trunk. Variant c is the one in
flow/clock_balance.tcl.

The clock check's figures are given in the table below (slow corner,
placement parasitics).

====================================  ==========  ==========  ==========
Figure                                a           b           c
====================================  ==========  ==========  ==========
Register arrival, rising, min         2.430 ns    2.449 ns    2.194 ns
Register arrival, rising, max         2.772 ns    2.822 ns    2.548 ns
Register and SRAM skew, rising        0.342 ns    0.373 ns    0.354 ns
Insertion, falling, max               3.415 ns    3.469 ns    3.209 ns
SRAM clock pins, rising               2.570 to    2.641 to    2.364 to
                                      2.773 ns    2.786 ns    2.509 ns
Delay buffers of the balancing        155         253         138
Latest sink before balancing          3.211 ns    3.197 ns    2.959 ns
(derated, from the port)
Setup WNS after repair, 7.8125 ns     +0.143 ns   +0.110 ns   +0.168 ns
====================================  ==========  ==========  ==========

Variant c lowers the falling insertion by 0.26 ns and needs the fewest
delay buffers. Its skew is close to the balancing window (0.25 ns on
derated arrivals) and will spread again once the wires are extracted,
which the routed ECO's skew trim takes back (flow/eco.tcl).

Also tried
----------

The builder's ``-balance_levels`` option is obsolete in this OpenROAD
(CTS-0132) and changed nothing. Three and four sink-clustering levels
gave the same 639 buffers in the register tree as two, so the tree's
depth is not set by that option.

After extraction
----------------

Closure_1 built variant c to the end. At the routed ECO's input the
extracted tree ended at 3.454 ns (latest derated arrival from the port),
against 2.959 ns estimated, and the sign-off found 45 clock pins over
150 ps of slew at the typical corner (409 ps worst, a leaf of a gated
tree), where route_3, built on the platform's clock figure, had none. The
Metal4 and Metal5 figures leave out the vias and the coupling that the
extraction counts, and the builder, seeing cheap wire, drew long leaves.

The same placement was then built with the platform's clock figure and
the gate move (run in build/clk_study/plat). The move raised the latest
estimated sink from the 3.28 ns of route_3's tree to 3.70 ns, because each
moved gate hangs a long stub on an upper net, which every sink below that
net pays for. The move was taken out of the flow (commit a27e72a), and the
insertion is now cut in the routed ECO by sizing the built tree up.
