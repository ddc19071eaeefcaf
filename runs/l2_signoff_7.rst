Run l2_signoff_7: the derivative's whole sign-off on run l2_rebuild_4
=====================================================================

The run is ``signoff run signoff/bsf_chip_l2.toml -j 12 --record --out
build/l2/signoff``, as ``make l2-signoff-run`` gives it, signoff 1.6d on the
final database of run l2_rebuild_4. Beside it ran only r133c's spare
choice estimates and then r133c's ECO (run r133c_7), held to three cores.
It replaces run l2_signoff_6, which the out-of-memory killer stopped.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 172 s
   PASS  slack        39 of 39 items passed, 233 s
   PASS  clocks       19 of 19 items passed, 423 s
   OPEN  routing      5 of 6 items passed, 709 s
           fail top_layer: 55 nets above Metal5: clk_core on TopMetal2 at 402.000 105.000 um, ...
   PASS  power        5 of 5 items passed, 731 s
   PASS  gatesim      24 of 24 items passed, 1056 s
   PASS  lvs          24 of 24 items passed, 2436 s
   PASS  drc          3 of 3 items passed, 5708 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN bsf_chip_l2 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   MEMORY l2-signoff  peak 26.8 GB at 2036 s of 5719 s, status 0

Lock, design, size, bench, placement, structure, antenna, grid, crossings,
macros, coverage, parasitics, electrical, corners, constrained, sdc,
exceptions, mutants, rtl and ir passed as well. The one open item is the
routing group's top_layer item, which stands in signoff/pending as a tool
row (the bond pads' TopMetal2 terminals). The DRC group counts no marker
outside the black boxes and leaves out the 799 Pad.fR markers where a bond
pad meets its I/O cell.

Figures written to runs/signoff.csv: setup +0.051 ns at slow, hold +0.031
ns, 81.09 mW for the workload at the typical corner, cell area 1,521,580
um2, wire length 6,517,820 um. The run took 1 h 35 min.
