Run l2_rebuild_1: the derivative's flow from a clean clone, timed
=================================================================

The run is ``make l2-flow l2-views`` in a fresh clone of commit 1bc19e5 with
build/ linked to an empty folder, through scripts/release_job.py, at the
derivative's pinned 12 threads. It ran beside the whole sign-off of run
l2_signoff_4 (four threads) and measured each stage's wall time before the
derivative's release run, whose length it decides. It was stopped at
19:28, in the third closing round, to start the release run in its place,
so the final round, the GDS and the views were not timed and its memory
record was not written.

Stage times
-----------

From the stage databases' time stamps (minutes and seconds):

=========================  ========  =============
Stage                      Time      Ended
=========================  ========  =============
sources and synthesis      0:58      17:42:32
floorplan, grid            0:28      17:43:00
global placement, scan     4:28      17:47:28
detailed placement         0:50      17:48:18
spares                     0:27      17:48:45
clock tree                 4:58      17:53:43
global route               5:44      17:59:27
detailed route             29:40     18:29:07
routed repair and reroute  28:54     18:58:01
closing round 1            14:50     19:12:58
closing round 2            13:42     19:26:40
=========================  ========  =============

The flow reached the second closing round's database in 1 h 45 min. The
third round, which has no clock trim, and the GDS and views took about 22 min in
the build of run l2_close_2, so the flow to GDS and views takes about 2 h 7 min.

Same files as the committed build
---------------------------------

Every stage database that the run wrote is byte for byte that of the
build of run l2_close_2, although the floorplan, grid and placement
stages of that build ran at eight threads and this run at twelve:

.. code-block:: text

   synth/bsf_chip.v            014ce8fb9dce  equal
   floorplan/bsf_chip.odb      137486d8bbb9  equal
   pdn/bsf_chip.odb            3156ef8625e2  equal
   place_global/bsf_chip.odb   4acfcf6f27d2  equal
   place_detail/bsf_chip.odb   617ee6ee3079  equal
   spares/bsf_chip.odb         eb1adb5e446e  equal
   cts/bsf_chip.odb            dc98f14238ec  equal
   groute/bsf_chip.odb         a3dd31cbd191  equal
   route/bsf_chip.odb          423bd1071069  equal
   eco/bsf_chip.odb            2e768933c5dc  equal
   close_1/bsf_chip.odb        d634e454043e  equal
   close_2/bsf_chip.odb        c59c2908e09f  equal

The release run therefore starts from the same files as the database that
run l2_signoff_4 signed off, and its own final hash decides whether it
reproduces that database.
