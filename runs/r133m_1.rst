Run r133m_1: metal-only change r133m on the spares of r133s
===========================================================

The run is ``make r133m THREADS=6`` on the build of runs closure_6 and
r133s_1, followed by ``make signoff-r133m`` and the own checks of r133m. It
makes status bits 34 (``waited``) and 35 (the revision mark) of
specification 7 from r133s's spares and existing nets, in metal and via
layers alone. r133s's hashes were committed in 7763a20 before the change was
specified.

Change
------

The RTL difference over r133b (eco/r133m/rtl.patch) is small:

.. code-block:: text

   fit_control  waited_hold = boundary && pair_idle && !prev_a_run
                              && set_full[next_set] && a_ready && !room
                st_waited <= 1 on waited_hold, 0 on reset
   config_ring  snapshot and status image one bit wider ({st_waited, ...})
                shift <= {12'd0, 1'b1, status_image[33:24], config_pending,
                          status_image[23:0]} on a ring load

eco/r133m/logic_netlist.py writes a copy of r133s's routed netlist in which
the cells without Liberty, the spares, the diodes and the lockup latch are
left out, a clock gate's clone becomes a buffer from its original, the
scan_out gates become ties (functional mode), and clock pins take the
synthesis's clock net names. eco/r133b/derive.py then derives the cone of
the changed register inputs against that copy, so that every tap is a net of
the routed database: 8 changed endpoints, 7 cone cells, 3 new registers, 2
reconnected pins (shift bits 34 and 35) and 9 taps, each tap proved with
Yosys. eco/r133m/remap.py maps the cone onto the spares' logic types with
ABC: 9 cells (2 a21oi, 3 inv, 1 nand2, 3 nor2).

eco/r133m/apply.tcl places each patch cell where its connections pull it and
takes the nearest free spare of its master, releases the spare's ties and
connects it. The three registers join clock nets of their branches, their
domains' resets, and chains 0, 2 and 3 between registers of their own
clock, each through a spare delay cell into its chain neighbour. Nets of a
spare that run over 150 um take a spare buf_4 where one lies within 40 um
of the driver. The two cells whose outputs fed only the reconnected shift
pins keep their place with their outputs open, since no cell may be
removed. eco/r133m/route.tcl checks that no cell changed, routes the
changed nets with every other wire kept, and connects a spare diode to each
gate over the antenna ratio.

First result
------------

The first placement gave a buf_4 to every long net, taking the spare buffer
nearest the driver even 564 um away, so 17 buffers added wire of their own.
Buffers are now taken only within 40 um of the driver. The first route had
two antenna violations (Metal4 cumulative ratio 221 and 224 against 200) on
the tap ``_10464_`` and on the buffered net into shift bit 35, and stopped.
route.tcl now connects the nearest spare diode (spare_5_0_12 at 4 um and
spare_4_0_13 at 149 um), and the check then found none. The first timing
report gave a hold miss in both modes at the fast corner:

.. code-block:: text

   hold misses, fast
       -0.007  u_core.u_solver.u_regs.g_entry[11].value[14]$_DFF_P_/SCD

The new waited register on an early leaf fed its chain neighbour directly,
as the review of the plan had warned. Each new register now reaches its
neighbour through the cluster's delay cell, which cleared the miss. The own
clock check then failed on skew:

.. code-block:: text

   slow    spef   7476   50   12  rise   1.528   2.794   0.818  FAIL
   register,spare_4_1_0/CLK,1226.36,656.09,1.9761

apply.tcl took the leaf with the earliest arrival near the register, as
r133b's script does, and among the siblings on the ungated clock it counted
the clock gates, whose leaves are early by design. The waited register
landed on a gate's leaf 0.4 ns ahead of every other register. Clock gates
are now left out of the candidate leaves, and the register took
``clknet_leaf_440_core_clk_core_regs``, 87 um away, at 2.561 ns.

Result
------

.. code-block:: text

   spares used 22 (3 registers, 9 cone cells, 3 delay cells, 7 buf_4) and 2 spare diodes
   nets: 22 new, 37 rerouted, 2 removed
   summary  14 of 377 layers differ, no base layer; metal masks changed:
            Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

The spares used, with the patch cell that each carries, are in
build/r133m/used.txt and diodes.txt, the nets in nets.txt, and the mask list
in masks.txt (eco/r133m/masks.py, KLayout). The figures below compare r133m
with its start, from eco/report.tcl on each one's own extraction and from
the own clock check.

=======================  ==================  ==================
Figure                   r133s               r133m
=======================  ==================  ==================
Setup, func, slow        +0.084 ns           +0.073 ns
Setup, func, typical     +2.930 ns           +2.915 ns
Hold, slow               +0.256 ns           +0.256 ns
Hold, typical            +0.141 ns           +0.141 ns
Hold, fast               +0.043 ns           +0.043 ns
Setup, shift, slow       +16.244 ns          +16.244 ns
clk_core insertion,      2.794 / 3.484 ns    2.794 / 3.484 ns
slow
clk_core skew, slow      0.421 / 0.525 ns    0.421 / 0.525 ns
clk_core skew, typical   0.255 / 0.337 ns    0.247 / 0.337 ns
clk_core skew, fast      0.214 / 0.244 ns    0.209 / 0.244 ns
Scan chains              2,492 / 2,492 /     2,493 / 2,492 /
                         2,490 / 466         2,491 / 467
=======================  ==================  ==================

Hold is the same in func and shift, and insertion and skew are given rising
/ falling. The new clk_core sinks arrive at 2.561 ns (waited, on a register
leaf) and 2.403 ns (snapshot bit 33, on the root net of the snapshot branch,
whose leaves are full) at the slow corner, rising. The status image bit is
on the root net of the clk_ring status branch. The plain-STA electrical
misses are the two classes of every revision (integration notes, section 3)
and nothing more.

The masks of the change are the layers below.

==============  ==================  ============================================
Layer           Differing shapes    Why
==============  ==================  ============================================
Metal1, Via1    121 and 121         Pins of the used spares, whose tie wires
                                    are replaced
Metal2, Via2    1,235 and 387       New and rerouted nets
Metal3, Via3    870 and 60          New and rerouted nets
Metal4, Via4    140 and 16          New nets and the new clock connections
                                    (clock layers Metal4 and Metal5)
Metal5          28                  New nets and clock connections
Metal fill      2 to 633 per layer  Fill follows the new wires
==============  ==================  ============================================

No layer below Metal1, fill included, differs, and TopMetal1 and TopMetal2
are unchanged.

Every own check of r133m passed with its bad-input target: reset-x on the
changed RTL and the routed netlist, scan shift through the four chains,
utilization (54.75%), IR (2.433% VDD, 2.328% VSS), TopMetal2 spacing, top
layer, the clock check at every corner, the chain check, the mask check
(failing on r133b against r133s), r133s's hashes and the Metal5 straps
against r133s.

Sign-off
--------

``make signoff-r133m`` (about 65 min beside other runs) gave:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 824 s
         fail top_layer: 55 nets above Metal5: clk_core on TopMetal2 at 375.000 105.000 um, ...
   PASS  frozen, equiv, rtl, gatesim, slack, clocks, electrical, drc, lvs, ir, goals, ...
   SIGNOFF FAIL bsf_chip_133m (not signed off): 29 passed; failed: routing;
         not applicable: rebuilt, levels, faults, record

The routing item is the tool row of every revision. Its pending row for
bsf_chip_133m was added while the run was going, so the run read FAIL and
not OPEN. A second whole run on the same database, with the row in place,
gave:

.. code-block:: text

   SIGNOFF OPEN bsf_chip_133m (not signed off): 29 passed; open: routing;
         not applicable: rebuilt, levels, faults, record

The frozen item passed on ports, pins, pin order, outline,
placement, base layers and the clock tree with the three spare flops under
except, equiv proved the final netlist against the changed RTL's synthesis,
and the goals passed with cells added, removed, resized and moved all 0. The
sign-off's figures: setup +0.073 ns, hold +0.043 ns, 71 nets rerouted,
power 49.47 mW, static drop 0.383%, coverage 99.7% of lines, mutants 27 of
30 and 19 of 20.
