Run l2_synth_1: first synthesis of the two-lane derivative
==========================================================

The run is ``make l2-synth l2-units`` at commit ad79872 on the sources of
``make l2-source`` (r133m's sources with l2/rtl.patch, ``LANES = 2``). The
flat synthesis is the one that the flow places, and the second keeps the
units, so that cells, flops, clock gates and area can be given by unit.

Flat synthesis
--------------

flow_l2/synth.tcl maps at 7.518 ns with the one-lane part's ABC script. The
statistics end with these lines (build/l2/flow/synth/stat.rpt):

.. code-block:: text

       75535  1.1E+06 cells
       10695 5.24E+05   sg13g2_dfrbpq_1
   Chip area for module '\bsf_chip': 1101501.903600
     of which used for sequential elements: 523935.216000 (47.57%)

The figures against the one-lane revision are given below. The one-lane
column is r133m's synthesis in the build of run closure_7 (release 1.2).

===========================  ==========  ============
Figure                       r133m       bsf_chip_l2
===========================  ==========  ============
Cells                        50,881      75,535
Cell area (um2)              768,718     1,101,502
Flip-flops                   7,943       10,695
Clock gates                  49          61
===========================  ==========  ============

The sign-off's size limit is 1.5 times the derivative's 64,000 cells, 96,000.

By unit
-------

flow_l2/synth_units.tcl keeps the hierarchy, so its cell count is 5% above
the flat one. l2/unit_table.py reads its statistics and takes the cell areas
from the slow Liberty view, without SRAMs and pads:

.. code-block:: text

   unit                    cells   flops  gates     cell um2
   lane 0                  24285    2761     12       330828
   lane 1                  24229    2761     12       330676
   solver                  17832    2543     20       251744
   iteration control        6843    1167     11       105718
   loader                   3286     589      0        50862
   result port              1609     330      0        26648
   ring                      539     212      2        13223
   rest of the core          783     337      4        23019
   total                   79406   10700     61      1132719

Each lane is about 24,300 cells against the statement of work's estimate of
10,000, and the solver about 17,800 against 6,000. The lanes' 40-bit sums
and their hold registers are most of the difference.

Outline
-------

The floorplan (run l2_floorplan_1) sizes the core from this netlist. With
the scan twins, the 20% allowance of specification 10.1 and the macros, the
planned area is 2,366,155 um2, and 54% gives 69 core steps.
