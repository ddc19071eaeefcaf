Run l2_route_3: routed stage with the trim at 0.14 ns a buffer
==============================================================

The run is ``make l2-gds`` at commit 391cd4f, on the routed database of run
l2_route_1, with the routed stage's skew trim counting each buffer at
0.14 ns (run l2_route_2). It was started beside the whole sign-off of run
l2_signoff_2, which reads a copy of the earlier final database, so the
stages in build/l2/flow now hold this run.

The trim added 58 buffers, against 49 at the old step, and its estimate of
the sinks after the trim fell below the tree's latest sink:

.. code-block:: text

   skew trim: sinks from 2.497 to 3.183 ns, 58 buffers added
   skew trim: sinks from 2.791 to 3.170 ns after the trim

The stage's repair then read +0.084 ns setup and +0.203 ns hold at slow on
its extraction, and the rerouted database routed clean. The clock check on
the routed stage's database and extraction, without derates, against run
l2_route_2 at the old step:

======  ====  ==========================  ==========================
Corner  Edge  Step 0.10 ns (l2_route_2)   Step 0.14 ns (this run)
======  ====  ==========================  ==========================
slow    rise  2.850 ns late, 0.688 skew   2.732 ns late, 0.640 skew
slow    fall  3.551 ns late, 0.759 skew   3.429 ns late, 0.702 skew
typ     rise  1.898 ns late, 0.446 skew   1.823 ns late, 0.387 skew
typ     fall  2.369 ns late, 0.503 skew   2.291 ns late, 0.437 skew
fast    rise  1.363 ns late, 0.326 skew   1.311 ns late, 0.274 skew
fast    fall  1.661 ns late, 0.358 skew   1.607 ns late, 0.304 skew
======  ====  ==========================  ==========================

The falling insertion at slow now meets 3.5 ns with 71 ps to spare, and
typical and fast meet with more margin. The skew at slow stays over
0.6 ns on both edges. Of the 10,240 register and SRAM clock pins, 1% arrive
before 2.24 ns and 1% after 2.72 ns rising. The earliest, at 2.09 to
2.10 ns, are the capture flops of state pair 3 (x 2,118 to 2,287 um, y 1,881
to 1,884 um), and the latest are lane 0's multiplier flops near x 890 um,
y 620 um. The trim did not delay the capture flops' branch, and why it
found no room there has not been read yet.

The run's two closing rounds then ran as in run l2_close_1 (178 cells
added or moved of 97,732, 0.182%; setup +0.060 ns at slow and hold
+0.038 ns at fast on the last repair's own timing), and its final database
and GDS were written. The clock check and the utilization check were run on
that final database with its own extraction:

.. code-block:: text

   slow    spef            10228    328     12  rise    1.597   2.733    0.639  FAIL
                                                fall    2.271   3.430    0.701
   typ     spef            10228    328     12  rise    1.101   1.820    0.382  PASS
                                                fall    1.550   2.288    0.432
   fast    spef            10228    328     12  rise    0.803   1.308    0.271  PASS
                                                fall    1.089   1.604    0.301
   UTILIZATION 55.19
   MISS utilization 55.19 % outside 53.0 to 55.0 %

``make l2-own-checks`` on this final database (its GDS written again
after a second make had started the same GDS step beside the first) passed
every other own check with its bad-input target: floorplan, both reset
simulations, the scan shift of the four chains, static drop 2.194% on VDD
and 2.342% on VSS, TopMetal2 spacing, top layer and the chain trace. Its
job's memory peak was 2.4 GB. No whole sign-off has been run on it.
