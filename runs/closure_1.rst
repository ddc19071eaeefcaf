Run closure_1: first closure run from a clean clone
====================================================

The run is ``make signoff THREADS=8`` in a fresh clone of commit f2ba64a,
with build/ linked to an empty folder, on seven cores. Before the views
stage the clone was fast-forwarded to 2e49cc2, which changes only the
open-items list, the chain check and documents, none of which a flow stage
reads. It carries every closure change of the session but the ECO's tree
sizing: flop names after their registers, the tree estimated with the
Metal4 and Metal5 figures with clock gates moved up (run cts_5), the trunk
rule at single width, the skew trim on extracted arrivals, hold margins of
0.10 ns, a 40% capacitance margin, the fill and pad-strap fixes, and the
chain order that clears the lockup latch.

Stage times
-----------

The wall time of each stage is given below, from the run's own time stamps.

==============  ========  ==============  ========
Stage           Time      Stage           Time
==============  ========  ==============  ========
synth           0:48      route           55:28
floorplan       0:18      eco             41:26
pdn             0:10      final           1:21
place_global    3:14      gds             6:29
place_detail    1:04      views           1:07
cts             2:55      signoff run     78:10
groute          4:37      own checks      10:42
==============  ========  ==============  ========

The whole run took 3 h 28 min (12,469 s). The ECO time is 2 min for
extraction and the first session and 39 min for the second, most of it in
routing and five antenna rounds.

What it showed
--------------

The tree came out 0.5 ns later once extracted than estimated. At the ECO's
input the latest derated arrival was 3.454 ns, against 2.959 ns at the
clock-tree stage, so the falling-edge insertion lay near 3.6 ns. The
builder had also drawn long leaves on the cheap estimate, and the sign-off
found 45 clock pins over 150 ps of slew at the typical corner.

.. code-block:: text

   skew trim: sinks from 2.602 to 3.454 ns, 82 buffers added
   skew trim: sinks from 2.829 to 3.454 ns after the trim
   fail slew/func/typ_1p20V_25C: 409.56 ps (at most 150),
        u_core.u_control.g_slot[1].best_q[12]$_DFF_P_/CLK; 45 of 7816 pins over

The trim's own re-read of the SPEF left each split net with its old
parasitics, which held the moved load and lacked the new buffer, so the
session timed those nets with no wire. Its hold repair then missed what
the extraction found between two lane phase gates.

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.11679 ns (at least 0),
        u_core.g_lane[0].u_lane.res_26[9]$_DFF_P_/Q to
        u_core.g_lane[0].u_lane.res_29[9]$_DFF_P_/D; 88 of 16330 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.45173 ns (at least 0),
        u_core.u_solver.best_pick[17]$_SDFFCE_PN0P_/Q to
        u_core.u_solver.best_slot[35]$_DFF_P_/D; 12 of 16393 endpoints miss

The register names improved the RTL comparison only a little, from 549 to
520 registers unproved. The remaining points are of other kinds:
two-dimensional arrays that synthesis names with one flat index (the
solver's stored sums, ``entry[0][100]`` against the RTL's ``entry[2][18]``),
registers that appear only in the netlist (``word_pick``, ``write_state``),
and the registers of iteration control that they feed.

.. code-block:: text

   fail registers: 520 of 7604 registers' next states differ from the RTL
   note: 311 registers of the RTL have no partner
   note: 259 registers of the final netlist have no partner

Electrical found two nets that the ECO's routing made slow at the slow
corner (``_80697_/Y`` 2.82 ns against 2.51 ns, and one more) and two
capacitance pins, 0.8% and 1.8% over.

Sign-off
--------

``signoff run signoff/bsf_chip.toml -j 8 --record`` passed 24 checks, among
them drc (no marker counted on the kit deck, the first clean run of it),
lvs, antenna, equiv, gatesim on both netlists, crossings, coverage,
mutants, power (43.0 mW), ir, grid and goals (die area 6.94 mm2 against at
most 6.95 mm2). It failed rtl, slack, clocks and electrical as described
above, and left routing open on the bond pads' TopMetal2 (the tool row).

.. code-block:: text

   SIGNOFF FAIL bsf_chip (not signed off): 24 passed; failed: rtl, slack,
   clocks, electrical; open: routing

The own checks passed but for the clock check: scan shift through all four
chains, four-state reset on RTL and netlist, floorplan, chains, utilization
(54.70%), IR (2.408% VDD, 2.243% VSS against 2.85%), TopMetal2 spacing and
the new check of wiring above Metal5 (69,649 nets, 55 bond pad terminals
allowed), each with its planted fault failing. The clock check on the
final SPEF gave the figures below.

=====================================  ==========  ==========  ========
Figure, slow corner                    route_3     closure_1   Target
=====================================  ==========  ==========  ========
Register and SRAM skew, rising edge    0.757 ns    0.600 ns    0.6 ns
Register and SRAM skew, falling edge   0.714 ns    0.643 ns    0.6 ns
Insertion, rising edge                 2.93 ns     3.072 ns    3.5 ns
Insertion, falling edge                3.512 ns    3.665 ns    3.5 ns
Skew, fast corner                      0.42 ns     0.395 ns    0.6 ns
=====================================  ==========  ==========  ========

At 7.5188 ns, with the sign-off's slow extraction and OCV
(``scripts/report_groups.tcl``), the worst setup slack of each path group
was: clk_core -0.745 ns (best_slot[35] in the solver), asynchronous
-0.127 ns (a state-pair capture register's reset), path delay +1.849 ns,
clk_if +2.699 ns and clk_ring +6.460 ns.

Fixes that followed
-------------------

* The tree is built on the platform's clock figure again, without the gate
  move (commit a27e72a), and the routed ECO sizes it up: branch buffers to
  buf_16 and leaves to buf_8. On this run's ECO input that took the latest
  arrival from 3.454 to 3.097 ns (commit af25a29).
* The trim rewrites the SPEF so that each split net ends at its first trim
  buffer, and both ECO sessions estimate changed clock nets with the
  platform's figure (commit 849ddf3). On this run's ECO input the trimmed
  sinks then read 2.725 to 3.119 ns.
* A second clean run with the sizing alone (closure_2, af25a29 moved to
  849ddf3 during routing) was stopped in detailed routing once the clock
  slew finding showed that its tree, the same as this one, would fail it.
