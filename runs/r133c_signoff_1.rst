Run r133c_signoff_1: whole sign-off of r133c on run r133c_5's database
======================================================================

The run is ``make signoff-r133c SO_THREADS=3``, signoff 1.6d with
``--record``, on the final database of run r133c_5. It took 1 h 24 min on
three cores while the derivative's work used the others.

.. code-block:: text

   SIGNOFF FAIL bsf_chip_133c (not signed off): 27 passed; failed: goals;
     open: routing, slack; not applicable: rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed
   PASS  frozen       12 of 12 items passed
   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -1.643 ns (at least 0),
              u_core.u_ring.config_core[24]$_DFF_PN0_/Q to
              u_core.u_control.fit_conv[8]$_DFF_PN0_/D; 44 of 16606 endpoints miss
   FAIL  goals        6 of 7 items passed
         fail cells_removed: 9 (at most 0)

Every other group passed, among them bench, gatesim (24 items), coverage,
mutants (3 survivors listed, as on r133m), lvs, drc, antenna, electrical,
power and ir. The equivalence check proves run r133c_5's netlist equal to
the synthesis of r133c's RTL, so the mend's function is settled. Routing
stays open on its tool row and slack on its pending row.

Cause of the goals miss
-----------------------

The frozen check counts a cell that has no connection left as removed. The
mend takes every spare input on nine tie nets, and apply.tcl removes a tie
net once its last load is gone, since a tie net with its driver alone stops
the detailed router (DRT-0222, run r133c_1). The nine tie cells stay placed
with their outputs open, and the placement and base_layers items of the
frozen check, which compare every cell's master and place with r133s,
passed.

Fix
---

The goal ``cells_removed = 0`` was taken over from r133m, whose change left
no tie net without a load. It is dropped from signoff/bsf_chip_133c.toml
with that reason, and the placement and base_layers items hold the layout's
cells unchanged.
