Run l2_signoff_3: the sign-off's timing and layout groups on run l2_route_4
===========================================================================

The run is ``signoff run signoff/bsf_chip_l2.toml --only
lock,design,size,structure,antenna,equiv,crossings,parasitics,electrical,grid,slack,corners,routing,exceptions,clocks,constrained,sdc,placement,goals
-D revision=build/l2/final_2 -j 12``, at commit 575d6e7, on the copy of run
l2_route_4's final database. It leaves out the groups that take hours
(bench, coverage, mutants, gatesim, rtl, macros, power, ir, drc, lvs), so
its verdict is not a sign-off. It took 316 s.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 61 s
   PASS  grid         11 of 11 items passed, 93 s
   PASS  parasitics   3 of 3 items passed, 110 s
   PASS  corners      12 of 12 items passed, 111 s
   PASS  electrical   19 of 19 items passed, 111 s
   FAIL  slack        38 of 39 items passed, 111 s
           fail setup/func/slow_1p08V_125C: -0.14393 ns (at least 0), u_core.u_solver.u_fma.s1_c[16]$_DFF_P_/Q
           to u_core.u_solver.u_fma.s2_flush$_DFF_P_/D; 1 of 22350 endpoints miss, by 0.1439 ns in all
   PASS  clocks       19 of 19 items passed, 183 s
   OPEN  routing      5 of 6 items passed, 316 s
   ERROR goals        1 of 4 items passed, 0 s

Lock, design, size, structure, crossings, equiv, placement, constrained,
sdc and exceptions passed as well. Goals could not measure the bench's
figures, since the bench was not run, and passed the die area
(8,105,400 um2). Routing is open on its tool row. Hold was +0.014 ns.

Cause
-----

``u_fma.s2_flush`` was the worst endpoint at the start of the second
closing round (-0.349 ns), and that round repaired it to +0.063 ns on its
own timing, after its clock trim had delayed the branch of the launching
register ``u_fma.s1_c[16]``. The round's own timing reads the split nets
from the rewritten SPEF and the trim's new nets from placement estimates,
and the sign-off's extraction after the reroute read 0.207 ns less. Which
of the two was off was not read. A closing round that
repairs timing alone, without a trim, follows the two trimming rounds
(flow_l2/close.tcl, l2/l2.mk), so that the last repair reads an extraction
of the trimmed tree.
