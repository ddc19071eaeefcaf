Run r133b_3: functional ECO of r133b on closure_5's r133
========================================================

The run is ``make r133b THREADS=8`` at commit 21c2917, on the build of run
closure_5, followed by ``signoff run signoff/bsf_chip_133b.toml -j 5`` and
the revision's own checks (``make own-checks-r133b``) on the same build. It
carries the fixes of runs r133b_1 and r133b_2. The release run closure_6
repeats it from a clean clone.

Patch
-----

The logic patch is 103 cells of the changed cone and 32 new registers, 12
reconnected register inputs of r133 and 87 tapped nets, each tap proved
equal to its net in the base's synthesis (eco/r133b/patch.txt).
eco/r133b/apply.tcl added to it 124 buf_4, of which 70 drive a new cell's
net that runs over 150 um, 50 keep the new loads of a net of r133 off its
wire because they lie that far from its driver, and 4 take the new loads
of a net that had a fanout of 8 already. The cells of
r133 that drove only the 12 reconnected inputs, 62 of them, were removed
(the old cones of res_word bits 8 to 11 and of the shift register's load
of bits 26 to 33, with the flow's buffers on them).

The repair session on placement estimates added 3 buf_1 behind the buf_4
of ``core_ring_load``, which took 15 loads, and found setup at +0.385 ns
on the new paths, above its 0.3 ns margin. Its hold figure of -0.053 ns
lies on paths of r133 that it holds, and the extraction gives +0.045 ns.
Routing added 22 antenna diodes.

.. code-block:: text

   round r133b: added 284, resized 0, moved 0, removed 62, nets rerouted 420
   all rounds: 284 added or moved of 64877 base cells, 0.438 % (limit 2 %)

No cell of r133 was moved or resized. The list of every added and removed
instance is eco/r133b/touched.txt, written by eco/finish.tcl, and the
as-applied report with clock leaves, buffers and connections is
eco/r133b/applied.txt, written by eco/r133b/apply.tcl.

New registers
-------------

Each new register is a scan flop on an existing leaf of its branch. The
late arrival of the chosen leaves at the slow corner is given below, from
the timer of the start (absolute arrival, falling edge included).

============================  =========================================  ===============
Registers                     Leaves                                     Late arrival ns
============================  =========================================  ===============
st_failed[7:0]                clknet_leaf_425, 426 (core_clk_core_regs)  7.453 to 7.464
st_passes[7:0]                clknet_leaf_394, 417, 438, 439             7.367 to 7.446
snapshot[32:25]               four leaves of snapshot_clk, and its root  7.253 to 7.387
status_image[32:25]           four leaves of status_clk, and its root    51.847 to 51.980
============================  =========================================  ===============

The snapshot and status branches had room for seven more sinks on their
leaves, so the eighth of each went on the branch's root net. The new core
sinks' rising insertion at the slow corner is 2.391 to 2.571 ns, inside
the registers' 2.372 to 2.793 ns.

Each group of eight went into one chain, ahead of the chain's flop nearest
to it, and the ring-side group behind the lockup latch of chain 3.

=====  ======  ======  ==========================================
Chain  r133    r133b   New flops
=====  ======  ======  ==========================================
0      2,484   2,492   st_passes
1      2,484   2,492   st_failed
2      2,482   2,490   snapshot bits 32 to 25 (clk_core)
3      458     466     status_image bits 32 to 25 (clk_ring)
=====  ======  ======  ==========================================

Timing
------

The worst slack of each mode and corner is given below in ns, before the
patch on r133's extraction and after it on the revision's own
(build/r133b/end.rpt, eco/report.tcl).

======  ======  ============  ===========  ===========  ==========
Mode    Corner  Setup before  Setup after  Hold before  Hold after
======  ======  ============  ===========  ===========  ==========
func    slow    +0.065        +0.084       +0.253       +0.256
func    typ     +2.926        +2.930       +0.137       +0.141
func    fast    +4.473        +4.481       +0.043       +0.043
shift   slow    +16.241       +16.244      +0.253       +0.256
shift   typ     +17.512       +17.514      +0.137       +0.141
shift   fast    +18.249       +18.250      +0.043       +0.043
======  ======  ============  ===========  ===========  ==========

The electrical misses that eco/report.tcl lists against the SDC's fanout
of 8 and the pads' slew (109 in func, 117 in shift) are the same before
and after. The sign-off holds them to the limits file, under which r133
passes.

The clock check of the revision (make final-clock-check) against r133's is
given below, at every corner on each one's own extraction. Insertion is the
latest sink's, from the clk_core pad, and skew is taken over the register
and SRAM clock pins.

======  ====  =================  =================  ===============  ===============
Corner  Edge  r133 insertion ns  r133b insertion    r133 skew ns     r133b skew ns
======  ====  =================  =================  ===============  ===============
slow    rise  2.797              2.793              0.425            0.422
slow    fall  3.487              3.483              0.529            0.525
typ     rise  1.813              1.810              0.250            0.255
typ     fall  2.270              2.267              0.340            0.337
fast    rise  1.294              1.291              0.207            0.214
fast    fall  1.568              1.568              0.244            0.244
======  ====  =================  =================  ===============  ===============

Sign-off
--------

The sign-off ran every check. Equivalence with the changed RTL's
synthesis, the RTL comparison, the gate-level runs of all twelve bench runs
on both netlists, the [frozen] table, slack, electrical, clocks, DRC, LVS
and the goals passed. Three checks did not:

.. code-block:: text

   ERROR power        0 of 1 items passed, 108 s
         error run: power.workload is plusargs, or one of the bench's runs:
         test=workload,cases=cases, ...
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for bsf_chip_133b
   SIGNOFF FAIL bsf_chip_133b (not signed off): 27 passed; failed: power,
         ir, record; open: routing; not applicable: rebuilt, levels, faults

The [power] table had named the workload by plusargs that held the cases
folder, and the static drop check, which takes the workload's power, could
not run either. Commit 40cafe8 drops the table, so the run named after the
workload is taken, and ``signoff run --only power,ir`` then passed (5 of 5
items). The record check needs a row in runs/signoff.csv, which only a run
with --record writes, and the release run makes it. The routing item is the
tool row of the base and r133.

Own checks
----------

Every own check of the revision passed, each with its bad-input target:
reset-x on the patched RTL and the routed netlist, the scan shift through
all four chains at their new lengths, utilization 54.33%, the static drop
at 2.426% on VDD and 2.333% on VSS (limit 3%), TopMetal2 spacing, the
top-layer stand-in (65,407 nets, 55 bond pad terminals), the clock check at
every corner, the chain check on the final database, and the Metal5 straps
equal to r133's. check-release-1-0 held the base's and r133's files to
closure_5's hashes.
