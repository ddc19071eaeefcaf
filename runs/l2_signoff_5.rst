Run l2_signoff_5: whole sign-off of the derivative from run l2_rebuild_3
========================================================================

The run is ``make l2-signoff-run``, signoff 1.6d at twelve threads with
``--record``, on the final database of run l2_rebuild_3. It took 1 h 34 min
with a memory peak of 26.0 GB (build/l2/memory.log).

.. code-block:: text

   SIGNOFF FAIL bsf_chip_l2 (not signed off): 27 passed; failed: clocks;
     open: routing; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  clocks  17 of 19 items passed
         fail slew/func/typ_1p20V_25C: 192.35 ps (at most 150),
              u_core.u_control.pair_pick[0]$_DFF_P_/CLK; 1 of 10696 pins over
         fail slew/shift/typ_1p20V_25C: (the same pin)

Every other group passed, among them bench, coverage, mutants, gatesim,
equiv, slack (setup +0.065 ns, hold +0.052 ns), electrical, drc (799
markers inside the kit's pad cells not counted, as before), lvs, antenna,
power (81.05 mW) and ir. Routing stays open on its tool row.

Cause of the clock miss
-----------------------

The failing pin is the register of the pair select that run l2_rebuild_3
moved into state channel 0's fence. The clock tree gave it a sink on the
upper tree net clknet_5_10_0, driven by a buf_16 at (1934, 646) um, and the
fence put the register at (2088, 892) um, so the last 400 um of clock wire
give it 0.241 ns at slow on the sign-off's extraction. The flow's
clock-pin sizing works on drivers, and this one is at the largest size. The
register launches the paths on which the final setup slack is +0.065 ns, so
a buffer or a leaf net for it changes that slack, and it needs the closing
rounds and a sign-off again. It is listed in signoff/pending
(bsf_chip_l2:clocks) for that run.

The earlier whole sign-off, run l2_signoff_4 on release 2.0's layout, had
passed clocks, since that layout placed the register among the control
unit.
