Run l2_floorplan_1: outline, floorplan and grid of the derivative
=================================================================

The run is ``make l2-floorplan l2-pdn`` at commit ad79872, on the netlist
of run l2_synth_1, followed by ``make l2-check-floorplan`` and its bad
target. It fixes the outline that the derivative's RTL freeze will take
into the limits.

Outline
-------

flow_l2/floorplan.tcl sizes the core as the one-lane floorplan does
(specification 10.1). Its report (build/l2/flow/floorplan/floorplan.rpt)
reads:

.. code-block:: text

   standard cells after scan swap                1256835 um2
   allowance for ties, tree and repair              0.20
   macros                                         857953 um2
   planned area                                  2366155 um2
   core side                                          69 x 30.24 um
   core side                                    2086.560 um
   planned utilization                            0.5435
   die side needed by the core                  2846.560 um
   die side needed by 23 pads                   2528.000 um
   die side                                     2847.000 um

The figures against the one-lane part are given below.

===========================  ==============  ==============
Figure                       One lane        bsf_chip_l2
===========================  ==============  ==============
Core side                    1,874.88 um     2,086.56 um
Core area                    3.515 mm2       4.354 mm2
Die side                     2,635 um        2,847 um
Die area                     6,943,225 um2   8,105,409 um2
Planned utilization          54.49%          54.35%
Pad slots on the longest     23 pads in      23 pads in
side                         2,528 um        2,528 um
===========================  ==============  ==============

The core sets the die on both parts. Each side keeps the pads of the
one-lane part in the same order, with wider gaps (south and west 22 um
between pads, east 15 um).

Macros
------

The state column is that of the one-lane part, moved with the core's east
edge: x from 1,681.92 um, base at 320 um in the core, four facing pairs with
90 um channels. The spectrum pairs stand on the west edge at 300 um from the
core's south edge (lane 0, banks 0 and 1) and from its north edge (lane 1,
banks 2 and 3), so that each lane settles beside its own pair. The floorplan
check reads:

.. code-block:: text

   ok   spectrum pair of lane 0 at 300.30 um from the core's south edge, target 300
   ok   spectrum pair of lane 1 at 299.96 um from the core's north edge, target 300
   ok   signal routing on Metal2 to Metal5 (settings: Metal2 Metal5)
   FLOORPLAN PASS (0 misses)

Its bad target failed on the mirrored bank and on the swapped pads.

Grid
----

The grid of flow_l2/settings.tcl has a strap pitch of 90 um, against 120 um
on the one-lane part, a core ring of 20 um against 15 um and pad straps of
30 um against 20 um (specification 12.6). The grid stage's own TopMetal2
check and the supply checks read:

.. code-block:: text

   TopMetal2 shapes checked: 56, spacing errors: 0
   check_power_grid VDD: pass
   check_power_grid VSS: pass
   unconnected supply pins: 0

The grid stage took 50 s and the floorplan 60 s.
