Run r133b_1: first functional ECO of r133b, setup and fanout failures
=====================================================================

The run is ``make r133b THREADS=8`` at the state of commit a206d8c plus
the first form of eco/r133b/apply.tcl and repair.tcl, on the build of run
closure_5 (r133's final database and its sign-off extraction). It failed
on setup at the slow corner and on the fanout limit, and both causes were
fixed before commit ce69518.

The change
----------

The RTL difference is 11 added and 7 changed lines in three files
(eco/r133b/rtl.patch):

.. code-block:: text

   fit_control   st_passes[slot] <= pass_cnt[slot] at every decision
                 write_word |= {4'h0, st_passes[slot], status} for the fifth word
                 st_failed += 1 with the results count, if failed and not 255
   config_ring   snapshot and status image 25 -> 33 bits, {st_failed, ...}
                 ring load {14'd0, status_image[32:24], busy, status_image[23:0]}
   bsf_core      st_failed from fit_control to config_ring

The changed RTL synthesizes to 50,811 cells against the base's 50,772.
eco/r133b/derive.py compares both netlists by 4,096-bit random signatures
over every register output and port, and finds 76 register inputs that
differ: the 32 new registers' inputs and 12 inputs of r133 registers
(res_word bits 8 to 11 and the ring shift register's bits 26 to 33). Their
cone, cut at every net whose signature r133 already has, is 98 cells. The
list is eco/r133b/patch.txt.

Result
------

The patch came out at 156 added cells (130 of the patch, one hold buffer,
25 antenna diodes) and 62 removed, with 246 nets rerouted. On its own
extraction it missed setup by 6.1 ns at the slow corner, and the fanout
limit of 8 on the clock leaves, scan enable nets and reset copies that the
new registers took.

.. code-block:: text

   r133b after the patch, build/r133b/bsf_chip.odb
   mode func, clk_core 7.5188 ns
   corner setup wns   setup tns   ends    hold wns    hold tns   ends   width
   slow      -6.102     -18.564      4       0.256       0.000      0       0
   typ       -0.195      -0.195      1       0.140       0.000      0       0
   fast       2.950       0.000      0       0.045       0.000      0       0
       -6.102  u_core.u_control.res_word[10]$_DFF_PN0_/D

   r133b58058/B1          2.51    4.65   -2.15 (VIOLATED)    max slew
   clkbuf_leaf_418_core_clk_core_regs/X      8     16     -8 (VIOLATED)
   place17555/X                              8     16     -8 (VIOLATED)
   clkbuf_2_2__f_u_core.u_ring.snapshot_clk/X      8     14     -6 (VIOLATED)

Diagnosis
---------

The repair session had reported +0.065 ns for the same database. It read
placement estimates for every net and then r133's extraction, and read_spef
drops the estimate of every net that the extraction lacks, so the patch's
own nets were timed with no wire. The res_word cone gathers the best words
of both slots, which lie about 600 um from res_word, and the patch's
one-size gates (o21ai_1, nor3_1) drove those wires at up to 4.65 ns of
slew. In r133 the same nets had been buffered by the flow.

The fanout misses came from the taps. Every new register of a group took
the same clock leaf, scan enable net and reset copy, and the kit's Liberty
allows a fanout of 8 on clock nets too. The snapshot and status branches
have 25 sinks on four leaves each, so the eight new sinks of each branch
need one place on the branch above the leaves.

Fix
---

The following changes went into eco/r133b/apply.tcl and repair.tcl (run
r133b_2):

* Every tap and every clock sink goes to the nearest copy of its net with
  fanout room, and with every leaf of a branch full, to the nearest net
  above the leaves.
* A buf_4 next to the driver takes the new loads of a net that was full, or
  whose new loads lie more than 150 um (Manhattan) from the driver. A new
  cell whose own net runs that far drives a buf_4.
* The repair session times on placement estimates alone, with every cell of
  r133 and every net without a pin on a new cell held (dont_touch), and
  repairs the new paths to a 0.3 ns setup margin.

A check of the repair logs also failed once here. Reading r133's
extraction into the patched netlist warns for every removed cell and net,
which the stage's test for unmatched parasitics counted as a miss.
eco/r133b/spef_warnings.py now holds each such warning to the list of
removed names that apply.tcl writes, and fails on any other.
