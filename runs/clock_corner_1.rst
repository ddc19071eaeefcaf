Run clock_corner_1: clk_core insertion and skew on the sign-off's per-corner parasitics
=======================================================================================

The run rebuilt the base and the ECO chain to r133m from commit 120d6ef on a
new machine (``make flow``, then ``make build/r133m/so_parasitics/report.json``,
both at eight threads beside the derivative's flow) and ran the clock check
of ``make final-clock-check`` on every revision's final database with the
sign-off's own extraction of that database, one SPEF a corner.

Cause
-----

Until 120d6ef the target passed the flow's single extraction,
``bsf_chip.spef``, for slow, typical and fast alike. That file is written
with one extraction model, so the slow corner was read with 1.0 times the
wire capacitance instead of the sign-off's 1.12, and the fast corner with
1.0 instead of 0.88. The target now takes ``CLOCK_SO``, the folder of the
revision's ``signoff run --only parasitics``: the base's is the one that
r133's first round starts from, each ECO revision's is its own, and the
derivative's is its hand-off extraction. For the base the command was the
target's own, run by hand with the same arguments while the chain's make
held the build.

Results
-------

The figures are the latest and earliest register and SRAM clock pins, in
ns, with no OCV derates. The typical and fast corners meet on both edges in
every revision.

========  =====================  =====================  ===============  ===========
Revision  Slow rise, max / skew  Slow fall, max / skew  Typ skew r / f   Fast skew
========  =====================  =====================  ===============  ===========
base      2.858 / 0.411          3.541 / 0.508          0.248 / 0.340    0.205 / 0.247
r133      2.851 / 0.408          3.535 / 0.506          0.250 / 0.340    0.206 / 0.247
r133b     2.847 / 0.403          3.531 / 0.501          0.255 / 0.337    0.203 / 0.247
r133s     2.847 / 0.403          3.532 / 0.501          0.255 / 0.337    0.203 / 0.247
r133m     2.847 / 0.403          3.532 / 0.500          0.247 / 0.337    0.203 / 0.247
========  =====================  =====================  ===============  ===========

The latest sink at typical and fast, rising / falling, in ns:

========  ===============  ===============
Revision  Typical          Fast
========  ===============  ===============
base      1.815 / 2.273    1.246 / 1.527
r133      1.813 / 2.270    1.245 / 1.525
r133b     1.810 / 2.267    1.242 / 1.525
r133s     1.810 / 2.268    1.243 / 1.526
r133m     1.810 / 2.268    1.243 / 1.526
========  ===============  ===============

The check fails at slow on every one-lane revision:

.. code-block:: text

   MISS slow fall insertion 3.541 ns > 3.500 ns at u_core.u_solver.u_fma.s1_high_carry[24]$_DFF_P_/CLK
   clock check FAIL at slow

On the nominal extraction the same databases read 3.483 to 3.492 ns on the
falling edge and 2.793 to 2.803 ns rising, so the 12% more capacitance adds
48 to 55 ps at the latest sink. The latest sink is the same flop in every
revision. Skew reads 16 to 24 ps lower than on the nominal extraction (base
0.427 / 0.531 ns there), and why was not read.

Disposition
-----------

The base to r133m are released layouts and keep their trees. r133c is a
metal-only change of r133s that keeps r133s's tree under its [frozen]
table, so its figures are r133s's within its three new sinks. None of them
is trimmed, and the miss is listed in signoff/pending as
``clock_insertion_slow`` with every figure. Only the falling edge is over;
the sign-off's own clock items pass on these revisions. The derivative's
check on its sign-off extraction was not run: its rebuilt layout did not
reach a final database in this session (run l2_rebuild_2), and the layout
of release 2.0 was not on this machine.

Not run
-------

r133c's check waits for its routed database (run r133c_1). The full own
checks of each revision were not run again in this session, only the clock
check.
