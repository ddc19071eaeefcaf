Run r133c_signoff_2: whole sign-off of r133c on run r133c_6's database
======================================================================

The run is ``make signoff-r133c SO_THREADS=3``, signoff 1.6d with
``--record``, on the final database of run r133c_6, with the goal
``cells_removed`` dropped after run r133c_signoff_1. It took 1 h 41 min on
three cores, beside the derivative's sign-off.

.. code-block:: text

   SIGNOFF OPEN bsf_chip_133c (not signed off): 28 passed; open: routing, slack;
     not applicable: rebuilt, levels, faults, record
   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.47468 ns (at least 0),
              u_core.u_control.prep_width[9]$_DFF_PN0_/Q to
              u_core.u_control.k_exp[5]$_DFF_PN0_/D; 11 of 16606 endpoints miss, by 3.055 ns in all
   PASS  equiv        6 of 6 items passed
   PASS  frozen       12 of 12 items passed
   PASS  goals        6 of 6 items passed

Every other group passed, among them bench, gatesim (24 items), coverage,
mutants (the three survivors that r133m's sign-off lists), lvs, drc,
antenna, electrical, clocks, power and ir. Both open groups stand on their
pending rows: routing on the tool row of the bond pads' TopMetal2 terminals,
and slack on r133c's setup at slow.

The sign-off's setup figure equals the flow's own report of run r133c_6
(-0.475 ns, 11 endpoints, TNS -3.055 ns). The worst path now starts at
prep_width bit 9, the clamp bit, on the prepared side of the comparison.
The own checks (``make own-checks-r133c``) pass except the clock check,
whose falling-edge insertion at slow is 3.532 ns against 3.5 ns, as on
r133s, whose tree r133c keeps (signoff/pending, clock_insertion_slow).
