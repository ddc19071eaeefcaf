Run placed_4: registers kept through synthesis and shared reset ties
=====================================================================

The run is ``make place_detail FLOW=build/tietest/flow THREADS=3`` with
two changes against run closure_3's netlist and placement.

Synthesis maps every register to a kit flop before the passes that merge
equal flops, trim constant bits and recode state machines, and maps the
solver's sum arrays before the memory passes, so that each netlist flop
carries the name of its RTL register. The rtl item of the sign-off then
proved 0 of 7,917 registers unproved on the synthesized netlist, against
520 of 7,604 before. The netlist grew from 49,748 to 50,772 cells
(754,385 to 766,495 um2): three state machines keep their binary codes,
and equal flops are no longer merged.

Global placement then shares the ties of the RESET_B pins of flops without
a reset. The floorplan gives every tied pin a tie of its own, and closure_3
held 8,476 ties (61,500 um2, 1.75% of the core), 6,575 of them on RESET_B
pins. Flops in one 40 um square now share one tie among up to eight.

.. code-block:: text

   shared ties: 5211 reset ties removed

The figures below compare the stage reports of closure_3 and this run.

================================  =============  ===========
Figure                            closure_3      placed_4
================================  =============  ===========
Core side                         62 x 30.24 um  62 x 30.24 um
Design area after placement       1,850,112 um2  1,828,833 um2
Setup at 7.5188 ns, placed, WNS   -0.266 ns      +0.078 ns
================================  =============  ===========

The placed setup at 7.8125 ns before repair fell from 0.862 to 0.249 ns
(a Gray-pointer compare in iteration control, driving a long wire from an
a221oi_1), and repair_timing at place_detail took it back. The early
sign-off run, the floorplan check and the chain check pass on this
placement, each bad-input target failing as it should. The stages after
placement were not run here.
