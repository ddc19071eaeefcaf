Run l2_rebuild_4: the derivative's pair select registers get clock buffers of their own
=======================================================================================

The run is ``make l2-gds`` at twelve threads from run l2_rebuild_3's routed
database, so the ECO stage, the open-net reroute and the three closing
rounds ran again. Synthesis, placement, the tree and the first route are
l2_rebuild_3's.

Cause
-----

Run l2_signoff_5 failed clocks on one pin: the pair select register of
state channel 0, which l2_rebuild_3's fence put 400 um from the buf_16 of
its tree net, read 192 ps of slew at typical against 150 ps. The flow's
clock-pin sizing (flow_l2/clock_slew.tcl) works on drivers, and that one had
no larger size.

Fix
---

At the ECO stage a flip-flop's clock pin more than 300 um from its buf_16,
or over the slew limit with a buf_16 driver, gets a buf_8 of its own
halfway along the wire. SRAM clock pins are left out, since their tree
timing stands. Three pins qualified, the pair select registers of
channels 0 to 2:

.. code-block:: text

   far clock pin u_core.u_control.pair_pick[0]$_DFF_P_/CLK: 405 um from its buf_16, buffered at 2019 771 um
   far clock pin u_core.u_control.pair_pick[1]$_DFF_P_/CLK: 340 um from its buf_16, buffered at 1842 1236 um
   far clock pin u_core.u_control.pair_pick[2]$_DFF_P_/CLK: 446 um from its buf_16, buffered at 1894 1510 um

The first try named the buffers and their nets with one prefix, so a buffer
and a net came out as clk_far33473 both, and the open-net check read the
SPEF's pins of that name as instance pins and stopped:

.. code-block:: text

   Error: connect.tcl, 93 connect: nets still open after the reroute: clk_far33472 clk_far33473 spare_6_0_tie1

The buffers and nets now have prefixes of their own (clk_far_buf,
clk_far_net). In the second try the open-net stage found only tie net
spare_6_0_tie1, as in l2_rebuild_3, and its reroute closed it.

Result
------

The table gives the flow's own worst setup and hold in mode func on the
sign-off's extraction, before and after each closing round.

=============  ==============  ==============
Round          Setup (ns)      Hold (ns)
=============  ==============  ==============
close_1        -0.270, +0.052  -0.119, +0.049
close_2        +0.046, +0.085  +0.039, +0.039
final          +0.051          +0.031
=============  ==============  ==============

The rounds added or moved 80 of 97,440 base cells (0.082%). The whole
sign-off on this database is run l2_signoff_6.
