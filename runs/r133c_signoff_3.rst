Run r133c_signoff_3: whole sign-off of r133c on run r133c_7's database
======================================================================

The run is ``make signoff-r133c SO_THREADS=10``, signoff 1.6d with
``--record``, on the final database of run r133c_7. The pending row
bsf_chip_133c:slack was taken out before it started, since r133c_7 meets
setup. It took 62 min, beside r133c's own checks on four cores.

.. code-block:: text

   SIGNOFF OPEN bsf_chip_133c (not signed off): 29 passed; open: routing;
     not applicable: rebuilt, levels, faults, record
   PASS  slack        39 of 39 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          24 of 24 items passed, 1880 s
   PASS  drc          3 of 3 items passed, 3683 s
   PASS  goals        6 of 6 items passed
   OPEN  routing      5 of 6 items passed

Every other group passed, among them bench, coverage, mutants, antenna,
electrical, clocks, power and ir. The one open group stands on its pending
row: routing on the tool row of the bond pads' TopMetal2 terminals, as on
every released revision. The DRC group counts no marker outside the black
boxes and leaves out the 799 Pad.fR markers where a bond pad meets its I/O
cell.

Figures written to runs/signoff.csv: setup +0.037 ns at slow (equal to the
flow's report of run r133c_7), hold +0.044 ns, 49.48 mW for the workload at
the typical corner, wire length 4,544,240 um.

The own checks (``make own-checks-r133c``, same database) pass except the
clock check, whose falling-edge insertion at slow is 3.532 ns against
3.5 ns (at u_core.u_solver.u_fma.s1_high_carry[24]), as on r133s, whose
tree r133c keeps (signoff/pending, clock_insertion_slow). Utilization is
54.75%, static drop 2.433% on VDD and 2.328% on VSS, the four scan chains
shift (2,493 / 2,492 / 2,491 / 467), and every bad-input variant failed as
it should.
