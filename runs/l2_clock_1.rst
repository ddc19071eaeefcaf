Run l2_clock_1: clock budget and tree estimate of the derivative
================================================================

The run takes the clock budget of the derivative from r133m's extracted
tree and builds the derivative's tree on its first placement four times,
``make l2-cts`` at commits ad79872 to c45e0ed and after, each judged with
``scripts/clock_check.py`` on placement estimates at the slow corner. It
answers derivative review D1.

Budget from r133m
-----------------

scripts/clock_stages.tcl read r133m's routed database and its slow
extraction (build/r133m/bsf_chip.spef) with nominal delays. The path to
state bank 7, the SRAM farthest from the pad, reads (cell and wire delays in
ns, falling edge):

.. code-block:: text

   stage  master          cell fall  wire fall  arrival fall  instance
       1  sg13g2_IOPadIn      0.776      0.002         0.778  u_pad_clk_core
       2  sg13g2_buf_16       0.177      0.026         0.980  clk_core_root22755
       3  sg13g2_buf_16       0.140      0.031         1.150  wire22717
     4-7  4 x sg13g2_buf_2    0.464      0.004         1.618  clk_trim23378, clk_balance22777-9
    8-18  builder and trim cells                       3.368  clkbuf_regs_0 ... clkbuf_leaf_263
   trunk to the first branch: 3 stages, 1952 um driver to load, 1955 um routed
     fall cells 1.092 ns with the pad, wires 0.058 ns, 30.0 ps/mm

The trunk's wire takes 30 ps/mm at single width and double spacing, so the
larger core adds about 0.02 ns there. Seven buf_2 delay cells make up
0.86 ns of bank 7's 3.368 ns, and the latest register
(``u_fma.s1_high_carry[24]``, 3.484 ns) carries ten, 1.21 ns. Without
delay cells the slowest path of r133m's tree is 2.926 ns, at the registers
behind ``u_control.u_stored_gate``. Scaled stage by stage to the
derivative's core (trunk 1.10 times, branches 1.11 times, driver delays by
their Liberty slope), the same tree gives about 3.45 ns at bank 7 and
3.53 ns at its latest register, over the limit. The pad alone takes 0.78 ns
of it, a tapered or larger trunk can save at most its 0.07 ns of wire, and
bank 7 does not set the insertion. The budget therefore lies in the
branches that the balance follows.

Tree estimates
--------------

The derivative's trees were judged on placement estimates, which read the
trunk about 0.4 ns slower than its extraction on r133m (0.77 ns against
0.37 ns for the root buffer, the repeater and their wires), for every sink
alike. The figures are given in the table below.

=======================================  =============  =============  ============  ========
Tree                                     Rise max (ns)  Fall max (ns)  Skew, slow    Balance
                                                                       rise/fall     buffers
=======================================  =============  =============  ============  ========
One-lane method on the first placement   3.368          4.004          0.294/0.342   not kept
Builder's buffers sized before balance   3.359          4.089          0.315/0.392   267
The same, without any balance            3.150          3.773          0.950/0.894   0
Clock gate copies, without balance       2.942          3.602          0.800/0.812   0
Gate copies, sizing and balance          3.146          3.811          0.291/0.306   298
Same with a fixed balance target         3.033          3.721          0.282/0.325   174
=======================================  =============  =============  ============  ========

Without any balance the latest sinks were the state-bank write data
(``u_control.sb_wdata``, 64 registers behind one clock gate along the whole
state column, 3.150 ns rising). Of the 61 clock gates, 56 had registers
spread over more than 500 um of half perimeter, up to 2.6 mm. Copying them
(270 copies, flow_l2/cts.tcl) took the unbalanced latest sink to 2.942 ns.
The balance then added delay to every other branch and, pass by pass,
raised its own target by 0.17 ns, since its buffers load the nets that they
split. Balancing to the first pass's latest sink took the last tree from
298 to 174 delay buffers and its latest sink from 3.603 to 3.460 ns (late
arrival with the 5% derate, as the balance reads it).

The last tree estimates 3.721 ns falling at slow, 0.221 ns over the limit,
with the trunk's estimate 0.4 ns above its likely extraction. The outline
was kept on that estimate, and the routed tree is judged in run l2_route_1
at every corner on both edges.

Other corners
-------------

The estimates of the last tree at the other corners are:

.. code-block:: text

   typ     placement       10228    328     12  rise    1.628   2.202    0.218  PASS
                                                fall    2.070   2.670    0.260
   fast    placement       10228    328     12  rise    1.308   1.746    0.233  PASS
                                                fall    1.581   2.022    0.238
