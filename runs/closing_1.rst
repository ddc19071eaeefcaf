Run closing_1: two closing repair rounds on closure_3's database
================================================================

The run repairs the final database of run closure_3 (commit a27e72a) with
flow/close.tcl and eco/finish.tcl, in two rounds, each on the sign-off's
own extraction of the database before it (``signoff run ... --only
parasitics -D base=FOLDER``), in build/close_test. The recipe is the
Makefile's ``close_round``, run by hand with six threads. closure_3 failed
setup by 0.197 ns at four solver endpoints and electrical at 6 slew and 5
capacitance pins, all after its routed ECO had rerouted 9,653 nets.

Round 1
-------

The round started from the four setup misses and the electrical misses
below, at the slow corner in func.

.. code-block:: text

   corner setup wns   setup tns   ends    hold wns    hold tns   ends
   slow      -0.197      -0.501      4       0.177       0.000      0
   fast       4.811       0.000      0       0.015       0.000      0
   u_core.g_state_bank[1].u_bank.u_sram/A_DIN[46]    0.60    1.09   -0.50 (VIOLATED)
   u_core.u_control.stored[9]$_DFF_P_/D    2.51    2.95   -0.45 (VIOLATED)
   u_core.g_spec_bank[1].u_bank.u_sram/A_DOUT[12]    0.06    0.08   -0.01 (VIOLATED)
   u_core.u_control.sb_wdata[47]$_SDFF_PP0_/Q    0.30    0.31   -0.01 (VIOLATED)

A first version of the round ran repair_design. It found the misses and
inserted buffers, but none on these nets: it plans on placement estimates,
which put a nand4_1 driving 400 um (166 fF extracted) within the limit. The
round now sizes up each driver over a limit on its extracted wire where the
kit has a stronger cell, and otherwise puts a buf_8 at its output pin. It
sized six drivers and buffered three, then setup went to +0.066 ns and
hold to +0.030 ns on the same parasitics. Four cells were added, 13
resized and six moved, and 61 nets were rerouted.

Round 2
-------

The extraction of round 1's database showed one hold miss, at a state-bank
data pin whose driver round 1 had sized up and whose rerouted wire came out
shorter.

.. code-block:: text

   hold misses, fast
       -0.028  u_core.g_state_bank[2].u_bank.u_sram/A_DIN[47]

The round added five hold cells and resized one, and rerouted 14 nets. Its
first try stopped in the resizer's legalization (DPL-0036, three fill cells
without a site), so each session now takes the fill out and eco/finish.tcl
places it again.

Figures
-------

The sign-off items below come from ``signoff run signoff/bsf_chip.toml
--only parasitics,slack,electrical,clocks -D base=build/close_test/c2``.

=================================  ===================  =================
Figure                             closure_3            After round 2
=================================  ===================  =================
Setup, slow, func                  -0.197 ns (4 ends)   +0.122 ns
Hold, worst corner                 +0.015 ns            +0.043 ns
Slew pins over, slow               6                    0
Capacitance pins over, slow        5                    0
Clock pin slew, typical            482 ps               480 ps
Cells added or moved               not counted          16 of 69,739
=================================  ===================  =================

Slack and electrical pass. The clock pin slew of the gated trees is not
touched by these rounds and still fails. The rounds are the flow's stages
close_1 and final from this run on.
