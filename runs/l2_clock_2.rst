Run l2_clock_2: the early branch of state pair 3, read from the pad
===================================================================

The run reads the clock path of state pair 3's capture flops in the flow's
final database of run l2_route_3 (commit 41893a7), where they are the
earliest sinks at slow, and the same path in the routing stage's database
from which the routed stage's trim was computed. Both were read with
``scripts/clock_stages.tcl`` (nominal delays, slow corner), on the flow's
own extraction of each database. No flow stage was run.

The branch
----------

The capture flops sit in the state channel at y 1,878 to 1,884 um, x 2,118
to 2,290 um. Their clock leaves the pad on the gate tree, the builder's
tree of the clock gates, through six buf_16 to the level-5 buffer
``clkbuf_5_27_0_core_clk_core`` at (1,675, 1,525) um. That buffer's net
reaches, 993 um away, one balance buffer ahead of the gate copy
``clock_gate_copy_170``, whose own tree of a buf_16 and eight leaves drives
the 64 flops. The path has 12 stages against 19 for the latest sink (lane
0's multiplier flops), which carries three balance buffers at the root of
the register tree, two more below and three trim buffers.

Stage by stage, rising edge (distance driver to load, routed length, wire
delay and arrival at the load):

.. code-block:: text

                                           final database          routing stage, before the trim
   stage  driver                          dist  routed  wire   arr   routed  wire   arr
       6  clkbuf_2_3_0_core_clk_core        74     520  0.012  1.667    756  0.012  1.685
       7  clkbuf_3_6_0_core_clk_core       376     784  0.045  1.855   1133  0.075  1.909
       8  clkbuf_5_27_0_core_clk_core      993    1725  0.091  2.119   3000  0.285  2.394
      12  clkbuf_3_3__f_..._170_gclk        10      56  0.001  2.100    56   0.001  2.508

Cause
-----

In the routing stage the detailed router took the level-5 net round the two
overflowing tiles at state bank 2's corner, 3,000 um for 993 um, and its
wire alone delayed the branch by 0.285 ns. The routed stage's trim read
that extraction, in which state pair 3's flops were late (2.93 ns with the
derate) and state pair 2's capture flops the latest sinks of the tree
(3.18 ns). The trim delayed every early branch towards them: lane 0's
multiplier flops got three trim buffers (0.39 ns). The trim's buffers split the level-5 net, the rerouting of the
routed stage routed it again on fresh guides at 1,725 um, and the capture
flops came out 0.43 ns earlier (2.50 ns with the derate, 2.10 ns nominal)
while the trimmed branches kept their delay. The balance had not left the
branch short: it was the latest branch that the trim aimed at.

The arrivals with the derate, as the trim reads them:

.. code-block:: text

   sink                                        routing stage   final
   state pair 3 capture[36]                    2.931           2.502
   lane 0 u_term_large carry_q[1]              2.759           3.167
   all sinks, earliest to latest               2.497 - 3.183   2.497 - 3.167

Fixes
-----

* The tree stage balances on global-route parasitics. On placement
  estimates with the platform's clock wire figure a long branch net reads
  several times its extracted delay: run l2_route_3's tree, balanced to
  0.27 ns there, read 2.536 to 3.007 ns on the next stage's global route.
* The closing rounds trim the residue on the sign-off's own extraction of
  the rerouted database, with the routed stage's window (0.30 ns) and step
  (0.14 ns), so that a branch that moves in the reroute is balanced again.
* The leaf buffers of the tree stay buf_4 (run l2_area_1).

The figures after these fixes are in the record of the next routed run.
