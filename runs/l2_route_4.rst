Run l2_route_4: the derivative from the tree stage with the closure fixes
========================================================================

The run is ``make l2-gds`` from the tree stage, on the spare-placed
database of the earlier runs, at commit df669b3 (tree leaves at buf_4, the
balance on global-route parasitics, the residue trim in the closing rounds,
area recovery in the closing rounds, Metal4 gap fill) and, for the closing
rounds, at commit 3a5b2fa, which takes the area recovery out again. Every
stage ran at 12 threads. The final database and GDS were copied to
build/l2/final_2, with these hashes:

.. code-block:: text

   c59c2908e09f6e02b2f4175650b8f98e4ced4448b01f8deeed7eef08ab0e7b11  bsf_chip.odb
   0c8f87466fe46f284bbb321253baa0bc5dabfa88deb719760075347e44dfbdb3  bsf_chip.gds
   fed96fabf6e1707dfdc9d8da4242d6096641a8ccd5f52d61d990b71cb33e5cb5  bsf_chip.v

Tree and routing
----------------

The tree stage sized 794 branch buffers to buf_16 and kept its 1,426
builder's leaves at buf_4. Its balance, on global-route parasitics, added
201 delay buffers in six passes:

.. code-block:: text

   balance pass 1: sinks from 1.987 to 2.831 ns, 66 buffers added
   balance pass 4: sinks from 2.513 to 2.932 ns, 2 buffers added
   balance pass 6: sinks from 2.513 to 2.932 ns, 0 buffers added

The stage's design area went from 2,377,364 to 2,359,073 um2 against run
l2_route_3, and its setup after repair from +0.081 to -0.012 ns at slow.
Global routing ended with no overflow and +0.119 ns of setup on its own
parasitics (-0.119 ns before). On that global route, 1% of the sinks arrive
before 2.593 ns and 1% after 2.872 ns (with the derate). The routing stage
ended with 0 DRC violations, and its repair stage with no overflowing tile,
where run l2_route_3 left two at state bank 2's corner to the detailed
router. The routed stage's trim, on the routing stage's extraction:

.. code-block:: text

   skew trim: sinks from 2.384 to 3.095 ns, 64 buffers added
   skew trim: sinks from 2.695 to 3.095 ns after the trim

After its rerouting the routed stage's own clock check still failed at
slow, with 0.668 ns of skew rising and 0.745 ns falling (3.372 ns falling
insertion), which is the residue that the closing rounds take.

Closing rounds with area recovery
---------------------------------

The first attempt at the closing rounds ran the area recovery of run
l2_area_1 after the residue trim. close_1 sized 1,634 cells, among them 477
buf_2 and 408 buf_4 to buf_1 and 418 buf_8 to delay cells, and the state
channels' input buffers to buf_1. It took utilization to 54.56%, and the
own clock check on the sign-off's extraction of that round passed with
0.429 ns rising and 0.504 ns falling of skew at slow. But close_2 read its
extraction at -1.613 ns setup at slow, on recovery to state pair 0's capture
flops, ``res_b_follows`` and ``sb_cs``, repaired it to +0.050 ns on its own
timing with 82 drivers sized up and 46 buffered, and its reroute stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_core.g_state_bank\[1\].u_bank.u_sram/A_DIN[19] does not have access point

No cell had moved near that pin in the round's legalization, and why the
router lost its access point was not read. The recovery was taken out of
the closing rounds (commit 3a5b2fa), since it gave 0.18% of the core for a
1.6 ns excursion, and the rounds ran again from the routed stage.

Closing rounds
--------------

The rounds' figures at slow, from their repair reports:

=======  =====  ==========================  ==========================  ======================
Round    Mode   Setup wns before, after     Hold wns before, after      Clock trim
=======  =====  ==========================  ==========================  ======================
close_1  func   -0.813, +0.052 ns           +0.003, +0.032 ns           50 buffers, sinks
                                                                        2.843 to 3.200 ns
close_1  shift  +15.598 ns                  +0.036 ns
close_2  func   -0.450, +0.063 ns           +0.019, +0.032 ns           42 buffers, sinks
                                                                        2.916 to 3.246 ns
close_2  shift  +15.620 ns                  +0.032 ns
=======  =====  ==========================  ==========================  ======================

The setup miss of each round before its repair comes from its own trim,
which delays the launch of early branches. close_2 started from close_1's
extraction at -0.349 ns (``u_fma.s2_flush`` and four bits of
``write_pos``). The counts:

.. code-block:: text

   round close_1: added 77, resized 23, moved 12, removed 0, nets rerouted 159
   round close_2: added 52, resized 7, moved 2, removed 0, nets rerouted 107
   all rounds: 143 added or moved of 97788 base cells, 0.146 % (limit 2 %)

Both rounds' reroutes ended with 0 DRC violations and 0 antenna nets.

Final database
--------------

The own clock check on the final database with its own extraction, without
derates (``make final-clock-check`` with the derivative's variables):

.. code-block:: text

   slow    spef            10228    328     12  rise    1.780   2.743    0.346  PASS
                                                fall    2.445   3.402    0.399
   typ     spef            10228    328     12  rise    1.207   1.828    0.213  PASS
                                                fall    1.647   2.263    0.247
   fast    spef            10228    328     12  rise    0.869   1.310    0.173  PASS
                                                fall    1.149   1.585    0.194

Against run l2_route_3's final database:

=====================================  ==========================  ==========================
Figure                                 l2_route_3                  This run
=====================================  ==========================  ==========================
Skew, slow, rise and fall              0.639 / 0.701 ns            0.346 / 0.399 ns
Skew, typical                          0.382 / 0.432 ns            0.213 / 0.247 ns
Skew, fast                             0.271 / 0.301 ns            0.173 / 0.194 ns
Insertion, slow, rise and fall         2.733 / 3.430 ns            2.743 / 3.402 ns
Utilization                            55.19%                      54.77%
Standard cells                         1,544,815 um2, 96,930       1,526,549 um2, 97,057
Area added after the floorplan         205,737 um2                 187,471 um2
Setup, slow, last repair's own view    +0.060 ns                   +0.063 ns
Hold, fast, last repair's own view     +0.038 ns                   +0.032 ns
=====================================  ==========================  ==========================

Skew is under the aim of 0.55 ns at every corner on both edges, and the
falling insertion at slow under the aim of 3.45 ns. Utilization meets the
specification's 55% and misses the aim of 54.7% by 0.07 point. By purpose
the clock tree went from 96,468 to 77,290 um2, hold from 30,455 to
30,291 um2 and the trim from 526 to 1,415 um2 (``make l2-area``). No whole
sign-off has been run on this database yet.

Own checks
----------

``make l2-own-checks`` ran on build/l2/flow/final up to the IR check. Its
next target then started the closing rounds again, since a comment line
that l2/finish.tcl writes into its touched lists had been corrected in the
meantime and the rounds follow their scripts' content. It was stopped, and
the remaining checks ran on the copy in build/l2/final_2, whose hashes are
those above. Every own check passed, and every bad-input target failed as
planted:

.. code-block:: text

   FLOORPLAN PASS (0 misses)
   RESET_X PASS (rtl)
   RESET_X PASS (netlist)
   SCAN_SHIFT PASS chain 0 length 3410
   SCAN_SHIFT PASS chain 1 length 3410
   SCAN_SHIFT PASS chain 2 length 3408
   SCAN_SHIFT PASS chain 3 length 467
   UTILIZATION 54.77
   IR_DROP VDD 2.211 26.53
   IR_DROP VSS 2.333 28.00
   TM2 spacing PASS
   TOP_LAYER PASS 96536 signal and clock nets read, 55 bond pad terminals allowed, no wiring above Metal5
   clock check PASS at slow, typ, fast
   CHAINS PASS (0 misses)

``make l2-pin-timing`` and ``make handoff-l2`` ran on build/l2/flow/final
with the sign-off's extraction of it: every port group keeps a positive
margin (least 2.622 ns setup on the result outputs at slow, 0.601 ns hold
on the ring inputs at fast), and the hand-off folder's manifest lists all
12 files. The pictures doc/images/l2_routed.png and l2_clock_tree.png were
drawn from build/l2/final_2 and its clock check with the commands of
``make l2-images``.
