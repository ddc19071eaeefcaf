Run l2_close_1: closing rounds and GDS of the derivative
========================================================

The run is ``make l2-gds`` at commit 8994202, from the routed stage of run
l2_route_2. Each closing round extracts the database with the sign-off
itself (``signoff run --only parasitics``), repairs func and then shift on
those parasitics, and routes the touched nets again (flow_l2/close.tcl,
l2/finish.tcl). Its final database and GDS were copied to build/l2/final_1
for the whole sign-off (run l2_signoff_2), with these hashes:

.. code-block:: text

   3ce198010782fd7a1f1ddc2a1521991791e0cdf627b9aeb1e4f7dadc88247b8d  bsf_chip.odb
   8c16d542a95dc63b24f90e8c532142f3044025c9ecaa9cd28fb5bc7aa86ecd55  bsf_chip.gds
   e2a451ca9f783d5ef90f472fae4794367bd6291078e754c5d5d205a32c67b718  bsf_chip.v

First attempt
-------------

The first round's func session removed one buffer in its setup repair. The
shift session reads the func session's netlist with the same SPEF, found
that buffer's net missing and warned (STA-1650, 336 lines), and the stage's
check of its logs stopped it. The closing rounds now keep every buffer
(``repair_timing -skip_buffer_removal``), and the round ran again from its
extraction.

Repairs
-------

The table below gives the rounds' figures at slow, from their repair
reports.

=======  =====  ==========================  ==========================  ==============================
Round    Mode   Setup wns before, after     Hold wns before, after      Cells
=======  =====  ==========================  ==========================  ==============================
close_1  func   -0.255, +0.051 ns           -0.472, +0.031 ns           4 drivers sized up, 4 buffered
close_1  shift  +15.594 ns                  +0.040 ns                   none
close_2  func   -0.004, +0.058 ns           -0.004, +0.037 ns           2 buffered
close_2  shift  +15.809 ns                  +0.042 ns                   none
=======  =====  ==========================  ==========================  ==============================

On the sign-off's extraction close_1 started with 48 setup misses at slow
(recovery at state pair 0's capture flops, iteration control's
``write_pos``, ``sb_wdata``, ``fit_conv`` and ``pair_conv``) and four hold
misses, all on bit 57 of the data input of state banks 4 to 7 from
``sb_wdata[57]``, whose SRAM clock the routed stage's trim had delayed
(-0.472 ns at state bank 5). The rounds' counts:

.. code-block:: text

   round close_1: added 30, resized 17, moved 106, removed 0, nets rerouted 233
   round close_2: added 4, resized 4, moved 3, removed 0, nets rerouted 20
   all rounds: 143 added or moved of 97772 base cells, 0.146 % (limit 2 %)

On the last repair's own timing, before the reroute of the touched nets:

.. code-block:: text

   corner setup wns   setup tns   ends    hold wns    hold tns   ends   width
   slow       0.058       0.000      0       0.150       0.000      0       0
   typ        2.844       0.000      0       0.094       0.000      0       0
   fast       4.403       0.000      0       0.037       0.000      0       0

Routing
-------

Each round's global route left the two tiles of run l2_route_2 to the
detailed router, and every detailed route ended with no violation. Close_1
needed four antenna rounds (11, 1, 1 and 0 nets) and close_2 none.
