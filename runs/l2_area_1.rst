Run l2_area_1: cells and area added by stage, and where to recover them
=======================================================================

The run reads the stage databases of run l2_route_3 (commit 41893a7) with
``l2/area_by_stage.py`` (``make l2-area``), which compares each database
with the one before it by instance name and sorts what was added by the
name that its tool gave it. Fill, decap, tap and antenna cells are left out,
as in the utilization check. The core is 4,353,733 um2, so 1% of it is
43,537 um2, and the final database's 1,544,815 um2 of standard cells with
857,953 um2 of macros read 55.19%.

Added by stage
--------------

The floorplan holds the synthesized netlist with one tie a tied pin
(86,786 cells, 1,339,078 um2). From there:

.. code-block:: text

   place_global     89734 cells    1391084 um2 of standard cells,    +52006 um2
       electrical             +9910 cells   +101505 um2
       state-bank inputs       +374 cells     +3391 um2
       removed                -7342 cells    -53285 um2    (reset ties shared)
   spares           91466 cells    1410556 um2 of standard cells,    +19318 um2
   cts              95522 cells    1518421 um2 of standard cells,   +107864 um2
       clock tree             +3380 cells    +96468 um2
       hold                    +661 cells    +10794 um2
   groute           95686 cells    1521728 um2 of standard cells,     +3308 um2
       electrical              +161 cells     +3026 um2
   eco              286864 cells   1544354 um2 of standard cells,    +22626 um2
       skew trim                +58 cells      +526 um2
       hold                   +1198 cells    +19563 um2
       electrical              +152 cells     +2373 um2
       resized                  +23 cells      +132 um2
   close_1 and final                                                  +461 um2

Over all stages, 205,737 um2 was added to the floorplan's 1,339,078 um2:

===================  ======  ===========  ======================================================
Purpose              Cells   Area (um2)   Largest part
===================  ======  ===========  ======================================================
electrical           10,228  107,131      5,061 buf_1 and 548 buf_2 for Liberty's fanout of 8 in
                                          global placement, and 1,010 buf_8 and 802 buf_4 on long
                                          wires (39,800 um2)
clock tree            3,380   96,468      794 branch buffers sized to buf_16, 1,426 leaves as buf_8
                                          and 715 leaves sized from buf_4 to buf_8, 270 gate copies
hold                  1,865   30,455      dlygate4sd3_1 only, 1,198 of them on the routed stage's
                                          0.10 ns margin
spares                1,547   19,318      the cluster rule of r133s
state-bank inputs       374    3,391      channel buffers
setup, trim, scan       94    1,216
resized                 215    1,057      drivers sized up by the repairs
removed              -7,344  -53,299      reset ties shared by eight flops in global placement
===================  ======  ===========  ======================================================

The 3,992 ties left (28,972 um2) are on macro pins, one a pin, and came with
the netlist.

Where to recover
----------------

Three causes are large enough to matter, and the aim of 54.7% needs about
21,300 um2 back:

* The clock tree's leaves. A leaf drives at most eight sinks within 100 um,
  about 35 fF, where a buf_8 is 0.05 ns faster than a buf_4 by the slow
  Liberty tables but 9.07 um2 larger. The 1,426 leaves that the builder
  made buf_8 and the 715 that the tree stage sized up come to 19,400 um2.
  The tree stage now keeps every leaf at buf_4, and the routed stage's
  second sizing, which had nothing left to do, is dropped.
* Cells off the critical paths. ``repair_timing -recover_power 100
  -setup_margin 0.05`` on the database of the last closing round, on the
  sign-off's extraction, sized 1,923 cells down in 100 s and took the
  standard cells from 1,544,766 to 1,534,578 um2 (-10,188 um2, 0.23% of the
  core). Setup at slow and hold at every corner did not move (-0.062 and
  +0.038 ns before the round's own repair), but drivers went over their
  slew limit, among them the address and enable pins of state banks 0 and
  1 at 1.78 ns against 0.60 ns. In the closing rounds of run l2_route_4 it
  was taken out again (that record gives why).
* Hold cells. They are the kit's largest delay cell already, and the
  routed stage's margin of 0.10 ns stands on a 6 ps miss at fast with the
  0.05 ns margin (run l2_route_3), so no hold area is taken back.

The fanout buffers are mostly buf_1 and are set by the fanout limit, and
the ties by the macros' pins, so neither is changed. The figures after the
recovery are in the record of the next routed run.
