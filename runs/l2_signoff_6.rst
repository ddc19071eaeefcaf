Run l2_signoff_6: the derivative's whole sign-off on run l2_rebuild_4, stopped by the kernel
============================================================================================

The run is ``make l2-signoff-run``, signoff 1.6d at twelve threads with
``--record``, on the final database of run l2_rebuild_4. A first start
failed the clocks group on its own pending row alone, since nothing failed
under bsf_chip_l2:clocks any more, and was stopped after 17 minutes. The row
was removed and the run started again.

The second start ran for 1,551 s, until the kernel's out-of-memory killer
stopped the sign-off's Python process. It had used 23.6 GB, and r133c's
sign-off, the derivative's own checks and its hand-off views ran on the
same 47 GB machine at that time. Every group that finished passed, but for
routing on its tool row:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       19 of 19 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  routing      5 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   MEMORY l2-signoff  peak 23.6 GB at 953 s of 1551 s, status -9

Lock, design, size, bench, placement, structure, antenna, grid, crossings,
macros, parasitics, corners, coverage, constrained, sdc, exceptions, rtl,
mutants, power and ir passed as well. The clock slew miss of run
l2_signoff_5 is gone. LVS and DRC had not finished, no verdict line was
written, and runs/signoff.csv keeps run l2_signoff_5's figures.

LVS and DRC were then run alone on the same database (``signoff run
signoff/bsf_chip_l2.toml --only lvs,drc -j 12``, build/l2/signoff_decks).
LVS passed, 24 of 24 items, in 2,638 s. DRC had not finished after 70
minutes and was stopped so that the session's work could land, so DRC is
not judged on this layout. The whole sign-off with ``--record`` must be
run again, with nothing else on the machine, before the derivative's
verdict can be stated.
