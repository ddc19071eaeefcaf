Run l2_fill_1: Metal4 coverage of the derivative's central windows
==================================================================

The whole sign-off of run l2_signoff_2 failed its drc group on one rule of
the kit's deck, in two windows:

.. code-block:: text

   fail rule/M4Fil.h: 2 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any
        800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00), (1200.00, 1600.00)

The kit's density deck counts drawn Metal4 (50/0) and Metal4 fill (50/22),
less slits, in 800 um windows stepped by 400 um from the die's lower left,
and marks a window at its centre. The run reads the same layers of the
final GDS of run l2_close_1 (build/l2/final_1) in those windows with
KLayout, and then the windows of every metal after the fix. The reader is a
short script outside the project, since the sign-off's drc group decides.

Cause
-----

The two short windows span x 800 to 1,600 um and y 800 to 1,600 and 1,200
to 2,000 um: the solver and iteration control, west of the state column,
where the core's routing is densest. No SRAM lies in them (the state banks
start at x 1,682 um), so the memories' closure to fill below Metal5 plays
no part:

=====================  ==========  ==========  ==========
Window (lower left)    Drawn       Fill        Coverage
=====================  ==========  ==========  ==========
(800, 800) um          14.7%       9.5%        24.2%
(800, 1,200) um        13.3%       11.1%       24.4%
=====================  ==========  ==========  ==========

The GDS step gave Metal4 3 um squares on a 4.2 um grid and then 1.2 um
squares on a 2 um grid. Between the Metal4 routes of that area, with the
0.45 um keep-out, the free area is mostly in strips narrower than a 3 um
square, and 1.2 um squares on a 2 um grid cover at most 36% of a strip.
Metal1 to Metal3 already take gap fill in their second pass for the same
reason (pieces opened by a 1 um square and cut every 4.5 um), and the
one-lane revisions, with sparser Metal4 routing over the core, passed the
same deck with squares alone.

Fix
---

The derivative's GDS step is flow_l2/gds.py, a copy of flow/gds.py, whose
file stays as released in 1.2. Its Metal4 second pass is gap fill. On the
same DEF (build/l2/final_1) the Metal4 fill went from 14.89% to 21.39% of
the die, and the windows read:

=====================  ==========  ==========  ==========
Window (lower left)    Drawn       Fill        Coverage
=====================  ==========  ==========  ==========
(800, 800) um          14.7%       23.0%       37.7%
(800, 1,200) um        13.3%       25.8%       39.1%
=====================  ==========  ==========  ==========

Every metal's windows on the new GDS, drawn and fill together, against the
deck's 25% to 75% a window (MFil.h, MFil.k) and 35% to 60% over the die
(Mn.j, Mn.k):

======  ===============  ===============  =======
Layer   Least window     Most window      Die
======  ===============  ===============  =======
Metal1  41.0%            51.7%            45.2%
Metal2  35.0%            41.0%            36.5%
Metal3  33.1%            57.4%            48.4%
Metal4  37.7%            61.6%            52.4%
Metal5  28.8%            57.5%            48.3%
======  ===============  ===============  =======

The kit's own deck, run on the new GDS outside the sign-off, found no
violation in its filler table (``run_drc.py --table=metalnfiller``: width,
space and space to TRANS of the fill on every metal, 130 s) nor in its
density rules (``--density_only``, every layer's windows and die-wide
figures, 1,037 s):

.. code-block:: text

   KLayout DRC Check Passed: No DRC violations detected in the layout.

Metal2 stays closest to the die-wide minimum, as it was before the fix,
which left it alone. TopMetal1, TopMetal2, Activ and
GatPoly fill are unchanged and passed in run l2_signoff_2.
