Run closure_4: clean-clone closure run with closing rounds and both revisions
=============================================================================

The run is ``make signoff THREADS=8`` in a fresh clone of commit 84b06ff,
with build/ linked to an empty folder, on all 15 cores (the flow on eight
threads, the two sign-off runs side by side on seven each). Against
closure_3 it synthesizes with register names kept, shares the reset ties
after global placement, ends the base with two closing rounds on the
sign-off's extraction, and runs the 133 MHz rounds and both sign-offs.

Its first sign-off stopped on the netlist: a buffer and a net of the first
closing round were both named ``close_limit24569``, and every Verilog reader
of the sign-off failed (rtl, structure, equiv, crossings, power, ir,
gatesim). The items that read the database passed, clocks among them. The
clone was moved to commit 99b67bf, which gives the round's buffers and nets
prefixes of their own, and ``make signoff`` ran again in the same build
folder. Its content hashes rebuilt the closing rounds and everything after
them, and kept synthesis to the routed stage. The ECO rounds of the
revision follow their base by date, not content, so they kept the first
base. That revision's sign-off was stopped, build/r133 was moved aside and
``make signoff-r133`` ran again (eco/eco.mk now follows the base's
content). The open-items list was moved to 41f5e77 before the second
sign-off, since the first had passed clocks.

Stage times
-----------

The wall time of each stage is given below, from the run's own time stamps
(first pass from synthesis to the views, then the second from the closing
rounds on).

================  ========  ================  ========
Stage             Time      Stage             Time
================  ========  ================  ========
synth             0:42      routed            0:59
floorplan         0:14      close_1           20:09
pdn               0:08      final (close_2)   3:46
place_global      2:26      gds               4:30
place_detail      0:51      views             0:43
cts               2:43      second close_1    19:25
groute            3:03      second final      3:40
route             22:15     second gds        4:05
eco               22:54     sign-off, base    48:13
================  ========  ================  ========

The flow took 85 min from synthesis to the views, and the second pass 28
min from the closing rounds to the views. The base's sign-off run took
48 min (DRC 48 min of it, beside the revision's rounds).

Netlist and placement
---------------------

Synthesis gave 50,746 cells (50,689 logic cells, 7,908 flops), and global
placement shared the RESET_B ties of flops without a reset. Setup repair at
placement cloned the best-parameter clock gate of each slot in iteration
control, whose registers lie in two places about 1,500 um apart, so each
copy got a tree of its own at the clock-tree stage.

.. code-block:: text

   shared ties: 5211 reset ties removed
   [INFO CTS-0010]  Clock net "clonenet_1_u_core.u_control.best_gclk\[0\]" has 64 sinks.
   clk_core balance buffers: 144
   clock tree before sizing: sinks from 2.481 to 3.386 ns
   skew trim: sinks from 2.805 to 3.191 ns after the trim

Global routing ended with no overflow, and detailed routing with no marker.
Before sizing, the latest derated arrival was 3.386 ns against closure_3's
4.148 ns, with 144 balance cells against 196.

Closing rounds
--------------

The first round sized six drivers and buffered two that were over a limit
on their extracted wires (clock gate SCE pins at 3.78 ns of slew among
them), and the second found nothing to do.

.. code-block:: text

   round close_1: added 25, resized 6, moved 3, removed 0, nets rerouted 24
   round close_2: added 0, resized 0, moved 0, removed 0, nets rerouted 0
   corner setup wns   setup tns   ends    hold wns    hold tns   ends
   slow       0.248       0.000      0       0.253       0.000      0
   fast       4.741       0.000      0       0.043       0.000      0

Sign-off of the base
--------------------

``signoff run signoff/bsf_chip.toml -j 7 --record`` of the second pass gave
the verdict below. Every check passed except routing, whose top_layer item
counts the bond pads' TopMetal2 terminals of the 55 port nets and stands as
a tool row.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 591 s
   PASS  clocks       19 of 19 items passed, 176 s
   PASS  drc          3 of 3 items passed, 2886 s
   OPEN  routing      5 of 6 items passed, 530 s
   SIGNOFF OPEN bsf_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The own checks of the base all passed, each bad-input target failing as it
should: reset-x on RTL and the synthesized netlist, scan shift through all
four chains (2,484, 2,484, 2,482 and 458 flops), the floorplan and chain
checks, utilization 54.22%, IR 2.337% VDD and 2.246% VSS (limit 2.85%),
TopMetal2 spacing, wiring above Metal5, and the clock check at every
corner. The figures before and after are given below.

=====================================  ================  ================  ========
Figure                                 closure_3         closure_4         Target
=====================================  ================  ================  ========
Setup, slow, func (sign-off)           -0.197 ns         +0.248 ns         >= 0
Hold, worst corner (sign-off)          +0.015 ns         +0.043 ns         >= 0
Slew and capacitance pins over         11                0                 0
Clock pin slew, typical (sign-off)     482 ps            130 ps            150 ps
Registers unproved (rtl)               520 of 7,604      0 of 7,917        0
Insertion, rising, slow                3.378 ns          2.803 ns          3.5 ns
Insertion, falling, slow               4.098 ns          3.492 ns          3.5 ns
Skew, rising / falling, slow           0.413 / 0.576 ns  0.427 / 0.531 ns  0.6 ns
Skew, rising / falling, typical        not measured      0.248 / 0.340 ns  0.6 ns
Skew, rising / falling, fast           0.357 ns          0.206 / 0.244 ns  0.6 ns
Utilization                            55.22%            54.22%            54% +/- 1
Power at the workload                  46.9 mW           47.5 mW
Static drop, sign-off, VSS             not recorded      0.367%            3%
DRC markers counted, kit deck          0                 0                 0
=====================================  ================  ================  ========

The falling insertion meets its limit by 8 ps, and the pad's 0.65 ns of
falling delay (plan 11.1) leaves no more room there. The clock-pin slew at
typical is 130 ps on register and SRAM pins. The clock gates' own clock
pins, which the sign-off does not count, reach 260 ps at typical
(``u_stored_gate``, make final-clock-check).

The base's setup slack at 7.5188 ns, the start of the 133 MHz revision, is
-0.046 ns at the slow corner in func (12 endpoints in iteration control,
``stored[60]``, ``fit_conv[8]``, ``word_pick[5]`` and ``write_pos``), and
every other corner and mode meets (eco round 1 start report, sign-off
extraction). By path group (``scripts/report_groups.tcl`` on the slow
extraction with OCV) the worst setup slack is: clk_core -0.046 ns
(``stored[60]``), asynchronous +0.733 ns (a state-pair capture register's
reset), path delay +0.786 ns, clk_if +3.342 ns and clk_ring +6.241 ns.

Revision r133
-------------

The revision's ECO rounds (record r133_2) ran again by hand with ``make
signoff-r133`` in the same clone once the stale revision had been moved
aside. Round 1 resized four buffers, round 2 found nothing, and 4 of 64,876
cells were added or moved (0.006%). ``signoff run
signoff/bsf_chip_133.toml -j 7 --record`` then gave the verdict below.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 240 s
   PASS  drc          3 of 3 items passed, 2882 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN bsf_chip_133 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The [frozen] table found no change to ports, pins, pin order, outline,
logic, clock tree or the TopMetal layers, and the goals held the period at
7.5188 ns and the ECO's share at 0.0046% by the sign-off's own count (it
leaves out the round's antenna diode). The revision's own checks, run with
``REV=build/r133`` after its sign-off, all passed: reset-x on RTL and the
revision's routed netlist, scan shift on its netlist, utilization 54.22%,
IR 2.425% VDD and 2.333% VSS (limit 3%), TopMetal2 spacing, wiring above
Metal5, the Metal5 supply straps against the base's (29,553 shapes equal),
and the clock check at every corner.

The two revisions side by side are given below.

====================================  ==================  ==================
Figure                                Base, 7.8125 ns     r133, 7.5188 ns
====================================  ==================  ==================
Verdict                               SIGNOFF OPEN        SIGNOFF OPEN
Checks passed                         28                  29
Setup, worst (slow, func)             +0.248 ns           +0.065 ns
Hold, worst (fast)                    +0.043 ns           +0.043 ns
Insertion, rising / falling, slow     2.803 / 3.492 ns    2.797 / 3.487 ns
Skew, rising / falling, slow          0.427 / 0.531 ns    0.425 / 0.529 ns
Clock pin slew, typical (sign-off)    130 ps              130 ps
Power at the workload                 47.5 mW             49.3 mW
Static drop, sign-off, VDD / VSS      0.342% / 0.367%     0.354% / 0.381%
Static drop, own check, VDD / VSS     2.337% / 2.246%     2.425% / 2.333%
Utilization                           54.22%              54.22%
====================================  ==================  ==================

What was not run
----------------

The run is not one uninterrupted ``make signoff``: the second pass reused
the first pass's stages up to the routed database, the revision's rounds
were run by hand, and both revisions' own checks were run by a script in
the clone after the sign-off runs (the top-level target had been stopped so
that it would not build the revision a second time). The Verilog name
fault, the date-based rounds and the open-items rows that passed are fixed
in commits 99b67bf, 4e674ec and 41f5e77. ``signoff run --release`` ran on
both configurations after the sign-off runs, on seven threads each.

.. code-block:: text

   SIGNOFF FAIL bsf_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL bsf_chip_133 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

A release takes no open row, so the routing tool row fails it in both
configurations.
