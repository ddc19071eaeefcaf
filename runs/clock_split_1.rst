Run clock_split_1: far leaves of the gated trees split on closure_3's tree
==========================================================================

The run tries a fix for the clock pin slew at the typical corner on the
database of run closing_1 (closure_3's tree after two closing rounds), in
build/close_test/c3. Two clock gates of iteration control (``best_gclk``
of each slot) clock registers in two places about 1,500 um apart, so the
builder's leaves of their trees stand 890 to 1,166 um from their registers,
and 36 clock pins reach 482 ps at typical against 150 ps.

An OpenROAD session on the sign-off's extraction found every register clock
pin over 0.25 ns at the slow corner, grouped those of one leaf net in
150 um squares and put a buf_8 at the centre of each group, driving the
group. It added 15 buffers on five leaf nets (one of them a clk_if leaf).
eco/finish.tcl then legalized the buffers and rerouted 20 nets, and the
sign-off's items parasitics, slack, electrical and clocks ran on the result.

.. code-block:: text

   split clknet_4_9__leaf_u_core.u_control.best_gclk\[0\]: 2 sinks, worst 0.561 ns
   far leaves: 15 buffers
   fail slew/func/typ_1p20V_25C: 198.61 ps (at most 150), u_core.u_control.dec_k_now[4]$_DFF_P_/CLK; 10 of 7816 pins over
   fail slow_1p08V_125C: 12 of 69940 loaded nets have no or partial parasitics (unrouted or open?): clk_far25142, ...

The worst clock pin slew at typical fell from 482 ps at 36 pins to 199 ps
at 10 pins. The threshold of 0.25 ns at the slow corner was too high to
catch every pin that is over 150 ps at typical, and 12 of the new clock nets
came out of the ECO routing without wires, so the parasitics item failed.
Setup passed (+0.112 ns) and the falling insertion stayed at 4.102 ns. The
split was therefore not taken into the flow. In run closure_4 the resizer's
gate cloning had already split both gates before the tree was built.
