Run closure_3: closure run with the tree sized up in the routed ECO
====================================================================

The run is ``make signoff THREADS=8`` in a fresh clone of commit a27e72a,
with build/ linked to an empty folder, on eight cores. Before the views
stage the clone was fast-forwarded to 5b59744, which changes only the
open-items list and documents. Against closure_1 it builds the tree on the
platform's clock wire figure without moving gates up, and the routed ECO
sizes the built tree up (branch buffers to buf_16, leaves to buf_8) before
its skew trim, whose split nets now keep their extracted wire.

Run closure_2, the sizing alone on closure_1's tree (af25a29, moved to
849ddf3 during routing), was stopped in detailed routing once closure_1's
sign-off showed that tree's clock slew failure, and is not recorded
further.

Stage times
-----------

The wall time of each stage is given below, from the run's own time stamps.

==============  ========  ==============  ========
Stage           Time      Stage           Time
==============  ========  ==============  ========
synth           1:00      route           28:32
floorplan       0:24      eco             23:28
pdn             0:13      final           1:26
place_global    3:42      gds             5:06
place_detail    1:07      views           0:51
cts             3:18      signoff run     61:34
groute          5:35      own checks      10:13
==============  ========  ==============  ========

The whole run took 2 h 26 min (8,789 s); detailed routing took half the
time of closure_1's, with one antenna round fewer and no other run beside
it for most of its length.

Clock tree
----------

The tree that the builder made on the platform's figure came out later
still once extracted. The ECO's own lines give the latest derated arrival
from the port before the sizing, after it, and after the trim.

.. code-block:: text

   clock tree before sizing: sinks from 2.705 to 4.148 ns
   clock tree sized: 329 branch buffers to buf_16, 712 leaf buffers to buf_8
   skew trim: sinks from 2.597 to 3.775 ns, 92 buffers added
   skew trim: 29 trimmed pins moved in the SPEF
   skew trim: sinks from 3.376 to 3.803 ns after the trim

The sizing took 0.37 ns off the latest arrival and the trim closed the
spread to 0.43 ns (derated), but the tree starts 0.7 ns later than
closure_1's at the same point (3.454 ns). Most of it is delay that the
balancing put in on placement estimates: the latest path runs through five
buf_2 delay cells (0.85 ns) ahead of a gate whose own branch was the
latest at the tree stage, and the buf_2 cells, driving their wires, are
slower once extracted than estimated.

The clock check on the final SPEF gave the figures below, with those of the
two earlier runs.

=====================================  ==========  ==========  ==========  ========
Figure, slow corner                    route_3     closure_1   closure_3   Target
=====================================  ==========  ==========  ==========  ========
Register and SRAM skew, rising edge    0.757 ns    0.600 ns    0.413 ns    0.6 ns
Register and SRAM skew, falling edge   0.714 ns    0.643 ns    0.576 ns    0.6 ns
Insertion, rising edge                 2.93 ns     3.072 ns    3.378 ns    3.5 ns
Insertion, falling edge                3.512 ns    3.665 ns    4.098 ns    3.5 ns
Skew, fast corner                      0.42 ns     0.395 ns    0.357 ns    0.6 ns
=====================================  ==========  ==========  ==========  ========

The spread by sink kind at the slow corner, rising edge, was: registers
2.965 to 3.378 ns, SRAM clock pins 3.180 to 3.325 ns, clock gates 1.636
to 2.820 ns. The worst clock pin slew in the sign-off was 482 ps at the
typical corner (36 pins over 150 ps), at the leaves of two gated trees in
iteration control: the builder put the last buffer of such a tree up to
950 um from its registers, and no sizing makes up for that wire.
doc/images/clock_tree.png shows the sinks coloured by their rising-edge
insertion, from 2.97 ns (blue) to 3.38 ns (red).

Sign-off
--------

``signoff run signoff/bsf_chip.toml -j 8 --record`` passed 24 checks:
lock, design, size, bench, structure, placement, antenna, grid, crossings,
equiv, coverage, macros, parasitics, corners, constrained, sdc,
exceptions, power (46.9 mW), ir, gatesim on both
netlists, mutants, lvs, drc (no marker counted on the kit deck) and goals
(die area 6.94 mm2). Hold is met in both modes at every corner, the worst
at +0.015 ns.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.19653 ns (at least 0),
        u_core.u_solver.best_pick[17]$_SDFFCE_PN0P_/Q to
        u_core.u_solver.best_slot[51]$_DFF_P_/D; 4 of 16391 endpoints miss
   fail slew/func/typ_1p20V_25C: 482.1 ps (at most 150),
        u_core.u_control.g_slot[0].best_q[63]$_DFF_P_/CLK; 36 of 7816 pins over
   SIGNOFF FAIL bsf_chip (not signed off): 24 passed; failed: slack, clocks;
   open: rtl, routing, electrical

The rtl item stays at 520 unproved registers, as in closure_1, and
electrical found 6 slew and 5 capacitance pins over at the slow corner,
most at SRAM pins in the channels, after the ECO had legalized and rerouted
9,653 nets around the larger clock buffers.

The own checks passed scan shift (all four chains), four-state reset on RTL
and netlist, floorplan, chains, IR (2.426% VDD, 2.267% VSS against 2.85%),
TopMetal2 spacing and the wiring check above Metal5, each with its planted
fault failing. Utilization missed at 55.22% (54% +/- 1), from the sized
clock buffers, and the clock check missed on the falling-edge insertion.

At 7.5188 ns the ECO rounds of the 133 MHz revision closed this database's
setup with 16 resized cells (run r133_1).

What is left
------------

The skew limit is met for the first time, on both edges at every corner,
and hold is met with margin at every corner. The insertion limit is missed
further than before: the tree has now been built three ways (route_3,
cts_5 with closure_1, closure_3) and its falling edge has stayed above
3.5 ns, and the best figure is still route_3's 3.512 ns. What limits it is
the depth of the gated branches, which the balancing then adds to every
free branch in buf_2 delay cells, and the pad's 0.65 ns of falling-edge
delay. The next attempt should build the gated subtrees first and hang
each gate on the register tree at the depth that its subtree leaves, with
strong delay cells instead of buf_2, and should cut the long leaves of
the gated trees by splitting each far leaf at its registers' centroid.
