Run r133c_5: r133c's mend with start_width bit 12 at its true polarity
======================================================================

The run is ``make r133c`` at eight threads after run r133c_4's sign-off
(``make signoff-r133c`` at three threads), which was stopped once its
equivalence check had failed and its DRC was still running.

The failure
-----------

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 383 s
         fail registers: 44 of 7943 registers' next states differ from the
         synthesised netlist: u_core.u_control.a_ready, u_core.u_control.b_present,
         u_core.u_control.b_wait, u_core.u_control.cand_ready[0],
         u_core.u_control.cur_set and 39 more
   OPEN  slack        38 of 39 items passed, 630 s

The 44 registers are a_ready and the pair change's registers. Every other
check that ran passed: lock, design, size, structure, placement, crossings,
antenna, grid, frozen, parasitics, electrical, corners, bench, coverage,
exceptions, constrained, clocks, sdc, macros and lvs.

Cause
-----

``config_core[27]``, start_width bit 12, resets to 1. The synthesis builds
it as a reset-to-0 flip-flop that stores the complement, so its Q net
(``_00632_``) carries the inverted bit, and the mend compared that net with
prep_width bit 12 as it stood. A yosys SAT proof on a cone copied from the
final netlist found the difference (a_valid against
``a_ready && !((prep_warm != warm_enable) || (prep_width != max(start_width, 512)))``),
and flipping either bit 12 alone in the counterexample changed the result.

The mend's own check had not seen it. It simulated 4,096 random cycles, in
which the 16 prepared bits almost never equal the clamped configuration, so
a_valid read 0 in nearly every cycle of both netlists, whatever the
comparison did.

Fix
---

eco/r133c/mend.py inverts the Q of every source register that resets to 1,
and stops on a register that resets to 1 on any other flip-flop. Its check
now makes the prepared registers equal to the configuration that they are
compared with in half of the cycles, in both netlists alike. With that
check, r133c_4's mend matches the synthesis under no choice of loads:

.. code-block:: text

   mend: 0 choices of a_ready's 5 loads match the synthesis

and the mended one matches under one choice, the same four loads:

.. code-block:: text

   mend: 53 cells, 4 of a_ready's 5 loads take a_valid, 26616 endpoints equal to the synthesis
   remap: 82 cone cells on spare types: 3 sg13g2_a21oi_1, 19 sg13g2_inv_1,
          29 sg13g2_nand2_1, 21 sg13g2_nor2_1, 10 sg13g2_xor2_1

The same SAT proof passes on this run's final netlist and fails on run
r133c_4's. Those proofs were run by hand and are not part of the flow, so
the sign-off's equivalence check remains the proof of record.

Result
------

91 spares (82 and 9 buffers), 157 nets routed, no DRC or antenna violation
(build/r133c/end_func.rpt):

.. code-block:: text

   corner setup wns   setup tns   ends    hold wns
   slow      -1.643     -42.524     44       0.256
   typ        2.125       0.000      0       0.141
   fast       4.177       0.000      0       0.044

The setup miss stands in signoff/pending (bsf_chip_133c:slack). The
layouts of runs r133c_3 and r133c_4 carry the inverted bit and are not
equivalent to r133c's RTL. This run's layout is signed off by
``make signoff-r133c`` (runs/signoff.csv).
