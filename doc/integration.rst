=============================================
Brillouin Spectrum Fitter: Integration Notes
=============================================

1. Chip
=======

``bsf_chip`` is a Lorentzian fitter in IHP SG13G2 on a square die of
2,635 um, with 69 pads, four corner cells and a seal ring. It is built in
five revisions. The base revision runs its core clock at 7.8125 ns
(128 MHz). Revision r133 runs it at 7.5188 ns (133 MHz) and is made from the
routed base by timing ECO rounds that may only resize cells and add or move
at most 2% of them. Function, SRAMs, pads, power grid and clock tree are the
same in these two, and only their timing and power figures differ. Revision
r133b also runs at 7.5188 ns and is made from the routed r133 database by a
functional ECO that changes only the fifth word of each result and bits
33:26 of the status image, and adds the registers behind them to the scan
chains. Revision r133s adds 70 clusters of spare cells to r133b, tied off,
and keeps its function and its every port behavior. Revision r133m is made
from r133s in metal and via layers alone, from its spares, and adds status
bits 34 and 35. Every pin, pad position and configuration field below, and
the spectrum, result and ring protocols, hold for every revision. The
clock tree, scan chain, pin margin, power and view figures of sections 4 to
11 are given for the base, r133 and r133b, r133b's from the release run
closure_6 and the run r133b_3 whose files it repeats. Those of r133s,
r133m and r133c, with the spare lists and the masks of r133m and r133c, are
given in section 13.

The result and status formats of each revision are given below.

========  =======  =========  ==========================  ===============================  =================
Revision  Release  clk_core   Fifth result word           Status image bits 33:26            Status bits 35:34
========  =======  =========  ==========================  ===============================  =================
base      1.0      7.8125 ns  ``{8'h00, status}``         Zero                               Zero
r133      1.0      7.5188 ns  ``{8'h00, status}``         Zero                               Zero
r133b     1.1      7.5188 ns  ``{4'h0, passes, status}``  ``failed``, saturating at 255      Zero
r133s     1.2      7.5188 ns  ``{4'h0, passes, status}``  ``failed``, saturating at 255      Zero
r133m     1.2      7.5188 ns  ``{4'h0, passes, status}``  ``failed``, saturating at 255      ``{1, waited}``
========  =======  =========  ==========================  ===============================  =================

``passes`` is the number of passes that the position's fit evaluated,
whether the fit converged, failed or ended at the pass limit. It runs from 1
to the pass limit in force for the fit, which is 1 to 9 because a
``pass_limit`` of 0 counts as 9. ``failed`` is the number of results with
status bit 5 (failed) set since the last ``rst_n``. It is read in the same
status snapshot as the results and dropped counts. ``waited`` (r133m) is set
once a pair start has been held back for lack of result FIFO room, and is
cleared only by ``rst_n``. The other four result words and status bits 25:0
are the same in every revision, and status bits 47:36 are zero. A host tells an r133b part from a release 1.0 part by
the fifth word of its first result, whose bits 11:8 are never zero on r133b
and always zero on the base and r133, and an r133m part from every other by
status bit 35. The formats are defined in sections
1.1, 4.6 and 7 of the specification.

2. Pads
=======

2.1 Pad table
-------------

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The
pads are given below counter-clockwise from the southwest corner. Positions
are the centres of the pad cells in die coordinates, read from the base
database by ``eco/pad_table.py``. Each pad has a 70 um bond pad outside it,
between the pad cell and the seal ring.

=====  =====  ======  ======  ==================  ===================
Side   Order  x (um)  y (um)  Signal or supply    Pad cell
=====  =====  ======  ======  ==================  ===================
South  1      375.0   230.0   clk_core            sg13g2_IOPadIn
South  2      469.0   230.0   clk_if              sg13g2_IOPadIn
South  3      563.0   230.0   clk_ring            sg13g2_IOPadIn
South  4      657.0   230.0   IOVDD (I/O, 3.3 V)  sg13g2_IOPadIOVdd
South  5      751.0   230.0   IOVSS (I/O ground)  sg13g2_IOPadIOVss
South  6      845.0   230.0   rst_n               sg13g2_IOPadIn
South  7      939.0   230.0   test_mode           sg13g2_IOPadIn
South  8      1033.0  230.0   scan_en             sg13g2_IOPadIn
South  9      1127.0  230.0   scan_in[0]          sg13g2_IOPadIn
South  10     1221.0  230.0   scan_in[1]          sg13g2_IOPadIn
South  11     1315.0  230.0   scan_in[2]          sg13g2_IOPadIn
South  12     1409.0  230.0   scan_in[3]          sg13g2_IOPadIn
South  13     1503.0  230.0   VDD (core, 1.2 V)   sg13g2_IOPadVdd
South  14     1597.0  230.0   VSS (core ground)   sg13g2_IOPadVss
South  15     1691.0  230.0   scan_out[0]         sg13g2_IOPadOut16mA
South  16     1785.0  230.0   scan_out[1]         sg13g2_IOPadOut16mA
South  17     1879.0  230.0   scan_out[2]         sg13g2_IOPadOut16mA
South  18     1973.0  230.0   scan_out[3]         sg13g2_IOPadOut16mA
South  19     2067.0  230.0   ring_din            sg13g2_IOPadIn
South  20     2161.0  230.0   ring_load           sg13g2_IOPadIn
South  21     2255.0  230.0   ring_dout           sg13g2_IOPadOut16mA
East   1      2405.0  380.0   res_data[0]         sg13g2_IOPadOut16mA
East   2      2405.0  465.0   res_data[1]         sg13g2_IOPadOut16mA
East   3      2405.0  550.0   res_data[2]         sg13g2_IOPadOut16mA
East   4      2405.0  635.0   res_data[3]         sg13g2_IOPadOut16mA
East   5      2405.0  720.0   res_data[4]         sg13g2_IOPadOut16mA
East   6      2405.0  805.0   res_data[5]         sg13g2_IOPadOut16mA
East   7      2405.0  890.0   res_data[6]         sg13g2_IOPadOut16mA
East   8      2405.0  975.0   res_data[7]         sg13g2_IOPadOut16mA
East   9      2405.0  1060.0  IOVDD (I/O, 3.3 V)  sg13g2_IOPadIOVdd
East   10     2405.0  1145.0  IOVSS (I/O ground)  sg13g2_IOPadIOVss
East   11     2405.0  1230.0  VDD (core, 1.2 V)   sg13g2_IOPadVdd
East   12     2405.0  1315.0  VSS (core ground)   sg13g2_IOPadVss
East   13     2405.0  1400.0  res_data[8]         sg13g2_IOPadOut16mA
East   14     2405.0  1485.0  res_data[9]         sg13g2_IOPadOut16mA
East   15     2405.0  1570.0  res_data[10]        sg13g2_IOPadOut16mA
East   16     2405.0  1655.0  res_data[11]        sg13g2_IOPadOut16mA
East   17     2405.0  1740.0  res_data[12]        sg13g2_IOPadOut16mA
East   18     2405.0  1825.0  res_data[13]        sg13g2_IOPadOut16mA
East   19     2405.0  1910.0  res_data[14]        sg13g2_IOPadOut16mA
East   20     2405.0  1995.0  res_data[15]        sg13g2_IOPadOut16mA
East   21     2405.0  2080.0  res_valid           sg13g2_IOPadOut16mA
East   22     2405.0  2165.0  res_last            sg13g2_IOPadOut16mA
East   23     2405.0  2250.0  res_ready           sg13g2_IOPadIn
North  1      1940.0  2405.0  VDD (core, 1.2 V)   sg13g2_IOPadVdd
North  2      1525.0  2405.0  VSS (core ground)   sg13g2_IOPadVss
North  3      1110.0  2405.0  IOVDD (I/O, 3.3 V)  sg13g2_IOPadIOVdd
North  4      695.0   2405.0  IOVSS (I/O ground)  sg13g2_IOPadIOVss
West   1      230.0   2255.0  spec_ready          sg13g2_IOPadOut16mA
West   2      230.0   2161.0  spec_last           sg13g2_IOPadIn
West   3      230.0   2067.0  spec_valid          sg13g2_IOPadIn
West   4      230.0   1973.0  spec_data[15]       sg13g2_IOPadIn
West   5      230.0   1879.0  spec_data[14]       sg13g2_IOPadIn
West   6      230.0   1785.0  spec_data[13]       sg13g2_IOPadIn
West   7      230.0   1691.0  spec_data[12]       sg13g2_IOPadIn
West   8      230.0   1597.0  spec_data[11]       sg13g2_IOPadIn
West   9      230.0   1503.0  spec_data[10]       sg13g2_IOPadIn
West   10     230.0   1409.0  spec_data[9]        sg13g2_IOPadIn
West   11     230.0   1315.0  spec_data[8]        sg13g2_IOPadIn
West   12     230.0   1221.0  VDD (core, 1.2 V)   sg13g2_IOPadVdd
West   13     230.0   1127.0  VSS (core ground)   sg13g2_IOPadVss
West   14     230.0   1033.0  spec_data[7]        sg13g2_IOPadIn
West   15     230.0   939.0   spec_data[6]        sg13g2_IOPadIn
West   16     230.0   845.0   spec_data[5]        sg13g2_IOPadIn
West   17     230.0   751.0   spec_data[4]        sg13g2_IOPadIn
West   18     230.0   657.0   spec_data[3]        sg13g2_IOPadIn
West   19     230.0   563.0   spec_data[2]        sg13g2_IOPadIn
West   20     230.0   469.0   spec_data[1]        sg13g2_IOPadIn
West   21     230.0   375.0   spec_data[0]        sg13g2_IOPadIn
=====  =====  ======  ======  ==================  ===================

2.2 Supplies
------------

The core supply has four VDD and VSS pad pairs, one on each side, and the
I/O supply has three IOVDD and IOVSS pairs, on the south, east and north
sides. The pad ring's supply buses join by abutment of the pads and I/O
fillers, so the pads of one supply are connected inside the ring. The
static drop figures of section 10 are taken with every core supply pad
fed. The supplies are given in the table below.

==========  =======  =====  ===================================================
Supply      Voltage  Pads   Sides
==========  =======  =====  ===================================================
VDD, VSS    1.2 V    4 + 4  South, east, north, west
IOVDD,      3.3 V    3 + 3  South (beside the clock pads), east (among the
IOVSS                       result outputs), north
==========  =======  =====  ===================================================

3. Board
========

The timing figures of this document assume the board below. A board that
drives more slowly or loads the outputs more heavily uses up the margins of
section 9.

======================  ==================================================================
Item                    Assumption
======================  ==================================================================
Input driver            Equal to an ``sg13g2_buf_4`` at the pin, on every input
Output load             5 pF on every output
Output pad              16 mA driver. The 5 pF load lies above the pad's Liberty
                        capacitance limit (2.1 pF at the slow corner) and within its delay
                        tables, which reach 15 pF, so output timing is taken from the tables
Clock inputs            Mutually asynchronous, edges as sharp as the input driver above
Corners                 slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C
======================  ==================================================================

Timed against the limits of its constraints with plain OpenSTA
(``eco/report.tcl``), every routed revision misses them in the two classes
below and nowhere else. The counts are those of r133b in run r133b_3, and the
base, r133 and r133s give the same nets. The constraints name both classes
beside the limits that they miss. The sign-off's electrical check passes,
since it holds the pad pins to their delay tables and leaves diodes out of
the fanout.

===========================  ================  ====================================================
Class                        Count             Cause
===========================  ================  ====================================================
Output pad pins, slew and    24 slew and 24    The 5 pF board load. The pad pins read 5.0 pF
capacitance                  capacitance       against 2.1 pF and 2.08 ns against 1.2 ns at the
                             misses at slow    slow corner, and 5.0 pF against 4.21 pF and 1.37 ns
                             and at typical    against 1.2 ns at typical. In func the four
                                               scan_out pads are held constant, so their
                                               capacitance is not checked there (20 misses)
Fanout above 8               7 nets at each    Antenna diodes that the router added count as
                             corner            loads. The nets drive 9 to 13 pins, at most eight
                                               of them cells other than diodes, and three of them
                                               are clock tree nets (two leaves and one branch)
===========================  ================  ====================================================

4. Clocks
=========

The three clocks are mutually asynchronous and enter on the first three
pads of the south side, next to the south I/O supply pair. Their periods
are given below.

========  ==========  =========  =========  ==========  ==========  ==================================
Clock     Pad         Base (ns)  r133 (ns)  r133b (ns)  Shift (ns)  Domain
========  ==========  =========  =========  ==========  ==========  ==================================
clk_core  South 1     7.8125     7.5188     7.5188      40          Banks, lanes, solver, control
clk_if    South 2     20         20         20          40          Spectrum input, result output
clk_ring  South 3     100        100        100         40          Ring shift register and images
========  ==========  =========  =========  ==========  ==========  ==================================

The clk_core tree reaches its sinks 2.87 ns after the pad input at the slow
corner, 1.84 ns at typical and 1.24 ns at the fast corner (mean arrival in
the base sign-off of run closure_5). The latest register and SRAM clock pin
sees the edges after the pad input at the slow corner as given below, from
``make final-clock-check`` on the sign-off's own extraction of each
database, which carries 1.12 times the wire capacitance at slow (runs
clock_corner_1 and, for r133c, r133c_7). The falling edge is over the 3.5 ns limit in every
one-lane revision, by 31 to 41 ps. The rising edge, and the skew of at most
0.508 ns at slow, 0.340 ns at typical and 0.247 ns at fast, meet their
limits.

=========  ===========  ============
Revision   Rising (ns)  Falling (ns)
=========  ===========  ============
base       2.858        3.541
r133       2.851        3.535
r133b      2.847        3.531
r133s      2.847        3.532
r133m      2.847        3.532
r133c      2.847        3.532
=========  ===========  ============

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on every clock.

5. Reset
========

``rst_n`` is the only reset and is asynchronous. It must be held low for
at least 400 ns, which resets all three domains. Each domain asserts its
reset at once and releases it on the second rising edge of its own clock
after ``rst_n`` rises. In mode ``func`` a clock may be stopped only while
``rst_n`` is low, and may start after ``rst_n`` has risen. Its domain then
leaves reset on the second rising edge of that clock. The ports during and
after reset are given below.

==============  ==================================================================
Port            Value during and after reset
==============  ==================================================================
spec_ready      Low until both the interface and the core domain have left reset
res_valid       Low while the interface domain is in reset, then low until a
                result is ready
res_data        Zero while the interface domain is in reset
res_last        Low while the interface domain is in reset
ring_dout       Low while the ring domain is in reset, then bit 47 of the ring
scan_out        Low in mode ``func``
==============  ==================================================================

After reset the configuration holds its reset values and the state banks
are cleared, which takes 256 core cycles. Spectra are accepted during the
clear. The chip must also be reset after every use of mode ``shift``
before it is used in mode ``func``.

6. Modes and test pins
======================

The two modes are set by ``test_mode`` and ``scan_en``, which the board
holds static in each mode, as given below.

======  =========  =======  ===============================================================
Mode    test_mode  scan_en  Operation
======  =========  =======  ===============================================================
func    0          0        Normal operation at the clock periods of section 4
shift   1          1        Scan shift, all three clocks at 40 ns. Clock gates are forced
                            open, the SRAMs are deselected and the reset synchronizers
                            pass ``rst_n`` straight to every register
======  =========  =======  ===============================================================

``scan_in[3:0]`` is static in mode ``func`` and may be tied low on the
board. ``scan_out[3:0]`` is low in mode ``func``.

7. Scan
=======

Full scan uses four chains, whose lengths are given below. The ECO of
revision r133 adds or removes no register, so the base and r133 have the
same chains. Revision r133b stitches its 32 new registers into the chains
of their domains, eight a chain (run closure_6). r133s keeps r133b's chains,
and its tied spare flip-flops are on none. r133m stitches its three spare
registers into chains 0, 2 and 3 (run r133m_1).

=====  =============  ===========  ======================  =============  ==============  ======
Chain  Input          Output       Clock                   Base and r133  r133b, r133s    r133m
=====  =============  ===========  ======================  =============  ==============  ======
0      scan_in[0]     scan_out[0]  clk_core                2,484          2,492           2,493
1      scan_in[1]     scan_out[1]  clk_core                2,484          2,492           2,492
2      scan_in[2]     scan_out[2]  clk_core                2,482          2,490           2,491
3      scan_in[3]     scan_out[3]  clk_if, then clk_ring   458            466             467
=====  =============  ===========  ======================  =============  ==============  ======

The tester shifts as follows:

1. Set ``test_mode`` and ``scan_en`` high with the clocks stopped low, and
   hold ``rst_n`` high.
2. Drive all three clock pins from one 40 ns tester clock. Change
   ``scan_in`` within 10 ns after a rising edge, and strobe ``scan_out`` in
   the last 10 ns before the next rising edge.
3. Shift as many cycles as the longest chain has registers for a full load
   or unload, which is 2,484 in the base and r133, 2,492 in r133b and
   r133s, and 2,493 in r133m. The shorter chains need as many cycles as they
   have registers.
4. Set ``scan_en`` and ``test_mode`` low and reset the chip before it is
   used in mode ``func``.

Chain 3 runs from its clk_if registers into its clk_ring registers through
a lockup latch (``scan_lockup_3``) that is open while the clock is low, so
the first clk_ring register takes the last clk_if bit half a period after
it was launched. Mode ``shift`` times shifting only, so capture cycles
have no timing constraints.

8. Configuration ring
=====================

The ring is a 48-bit shift register on ``clk_ring``. On each rising edge
with ``ring_load`` low it shifts one bit toward bit 47, taking ``ring_din``
into bit 0, and ``ring_dout`` shows bit 47, so chips can be chained. To
write a word into one chip, the host shifts the word in over 48 edges, bit
47 first, and then gives one edge with ``ring_load`` high. That edge copies
the shift register into the configuration image and the status image into
the shift register, so the next 48 shifts return the status image, bit 47
first, while the next word goes in. In a chain of N chips the host shifts
48 N bits, the last chip's word first, and loads all chips with one edge.

The configuration reaches the core within four core cycles of the load edge.
Loads must be at least four ring cycles apart. A load that finds the
previous transfer still pending, which at the rated clocks is one or two
ring cycles after it, returns bit 24 (busy) set, and its configuration is
discarded. A load that returns bit 24 clear has been applied. The fields of
both images are listed in section 7 of the specification, and status bits
33:26 differ by revision (section 1).

9. Timing at the pins
=====================

9.1 Budgets
-----------

The board budgets below count from the clock pin of each group's clock
(pin timing), so the pads and the clock tree lie inside them. They are the
same for all three revisions, since no revision changes clk_if or clk_ring.

======================================  ==========  ================  ================
Pins                                    Clock       Input delay       Output delay
======================================  ==========  ================  ================
spec_data, spec_valid, spec_last        clk_if      0 to 9.0 ns
spec_ready                              clk_if                        0 to 8.0 ns
res_ready                               clk_if      0 to 9.0 ns
res_data, res_valid, res_last           clk_if                        0 to 8.0 ns
ring_din, ring_load                     clk_ring    0 to 40 ns
ring_dout                               clk_ring                      0 to 40 ns
scan_in, scan_out in mode ``shift``     per chain   0 to 10 ns        0 to 10 ns
======================================  ==========  ================  ================

In mode ``func``, ``rst_n`` and ``scan_in`` are asynchronous. Their delay
to the registers is bounded to one core period and has no hold check.

9.2 Margins
-----------

The worst setup and hold slack of each group against the budgets above is
given below in ns. The figures come from ``make pin-timing``
(``eco/pin_timing.tcl``), which times each revision with the sign-off's
extraction of its own database at every corner, on the databases of run
closure_5. The ECO rounds of r133 changed no cell on a pin path, so the
base and r133 give the same figures to the picosecond and one table serves
both. The margins of r133b follow the first table, from ``make
pin-timing`` on the databases of run r133b_3, whose files the release run
closure_6 repeats.

================================  ====  ==========  =========  =========  ========  ==========  =========
Pins                              Dir   Slow setup  Slow hold  Typ setup  Typ hold  Fast setup  Fast hold
================================  ====  ==========  =========  =========  ========  ==========  =========
spec_data, spec_valid, spec_last  in    5.336       1.853      7.482      1.060     8.663       0.642
spec_ready                        out   5.711       5.188      8.043      2.984     9.187       1.953
res_data, res_valid, res_last     out   3.342       5.116      6.432      2.964     8.063       1.953
res_ready                         in    5.887       2.424      7.854      1.440     8.895       0.920
ring_din, ring_load               in    55.975      0.653      57.459     0.362     58.304      0.205
ring_dout                         out   53.962      4.895      56.242     2.762     57.352      1.780
================================  ====  ==========  =========  =========  ========  ==========  =========

The margins of r133b are given below in ns. The ring inputs lose 0.15 ns
of hold margin at the slow corner, on the new paths from ``ring_load`` into
bits 32 and 33 of the ring shift register.

================================  ====  ==========  =========  =========  ========  ==========  =========
Pins                              Dir   Slow setup  Slow hold  Typ setup  Typ hold  Fast setup  Fast hold
================================  ====  ==========  =========  =========  ========  ==========  =========
spec_data, spec_valid, spec_last  in    5.329       1.854      7.481      1.061     8.663       0.643
spec_ready                        out   5.712       5.187      8.044      2.983     9.188       1.953
res_data, res_valid, res_last     out   3.334       5.113      6.427      2.962     8.059       1.951
res_ready                         in    5.907       2.427      7.843      1.443     8.884       0.922
ring_din, ring_load               in    55.830      0.507      57.377     0.258     58.253      0.111
ring_dout                         out   53.986      4.879      56.258     2.751     57.362      1.773
================================  ====  ==========  =========  =========  ========  ==========  =========

10. Power and static drop
=========================

Power is that of the sign-off's workload (eight pairs of spectra back to
back, every fit at nine passes) at the typical corner, on the final
netlist with extracted parasitics. The static drop is taken at that power
with the supplies fed at the pads, and the specification's limit is 3% on
each rail. The figures of the three revisions are given below, from the sign-off runs
of the release run closure_6, whose workloads ran clk_core at 7.8125,
7.5188 and 7.5188 ns. The base's and r133's equal those of run closure_5.

==========================  ========================  ========================  ========================
Figure                      Base, 7.8125 ns           r133, 7.5188 ns           r133b, 7.5188 ns
==========================  ========================  ========================  ========================
Total power                 47.53 mW                  49.33 mW                  49.45 mW
Clock tree power            14.89 mW                  15.45 mW                  15.49 mW
Leakage                     0.016 mW                  0.016 mW                  0.016 mW
Static drop, VDD            0.342% (4.10 mV)          0.354% (4.25 mV)          0.355% (4.26 mV)
Static drop, VSS            0.367% (4.41 mV)          0.381% (4.58 mV)          0.382% (4.58 mV)
Made by                     sign-off, run closure_6   sign-off, run closure_6   sign-off, run closure_6
==========================  ========================  ========================  ========================

The project's own static check (``make ir``, scripts/check_ir.tcl) gives
2.337% on VDD and 2.246% on VSS for the base, 2.425% and 2.333% for
r133 and 2.426% and 2.333% for r133b, within the base's 2.85% and the 3%
of the 133 MHz revisions.

11. Views
=========

The views for integration are built by make targets of ``eco/eco.mk``.
``make r133`` runs the ECO rounds on the base (``BASE``, by default
``build/flow/final``) and leaves revision r133 in ``build/r133``. ``make
r133b`` (``eco/r133b.mk``) makes revision r133b from r133's database in
``build/r133b``, and ``make r133s`` and ``make r133m`` (``eco/r133s.mk``,
``eco/r133m.mk``) make r133s and r133m in ``build/r133s`` and
``build/r133m``. ``make handoff`` then writes the files below for every
revision into ``build/handoff/REVISION``, with a ``manifest.txt`` that
names each file and the run that made it, and adds the spare list to
r133s's files and the mask list and the used spares to r133m's.

========================================  ======================================================
File                                      Content
========================================  ======================================================
bsf_chip.gds                              Layout with seal ring and fill
bsf_chip.lef                              Abstract of the chip
bsf_chip_slow.lib, _typ.lib, _fast.lib    Liberty timing view at each corner, each written in
                                          its own session at the revision's core period
bsf_chip.v                                Final netlist without fill cells
bsf_chip_CORNER.spef                      Parasitics of each corner, from the sign-off's
                                          extraction (1.12, 1.0 and 0.88 times the extracted
                                          capacitance at slow, typical and fast)
bsf_chip_func.sdc, bsf_chip_shift.sdc     Constraints of each mode as read by the timer, with
                                          the core period resolved
========================================  ======================================================

The Liberty views of the base alone are also made by ``make views`` in the
base flow's own folder. ``make pin-timing`` gives the margins of section
9.2 for every revision, and ``make check-metal5`` holds r133's Metal5
supply straps to the base's (and, with ``BASE=build/r133
R133=build/r133b``, r133b's to r133's).

12. Open items
==============

* The pad order is the project's own. The predecessor part's package pin
  list is not available, so the order must be checked against it before
  tape-out.
* Simultaneous switching of the 18 east outputs into 5 pF is not analysed,
  because no package inductance model is available.
* The output pads run above their Liberty capacitance and slew limits at
  the 5 pF load (section 3). Their delays come from the tables within
  their range.
* The sign-off's routing item stays open in every revision. It counts
  the bond pads' TopMetal2 terminals of the 55 port nets as signal wiring
  above Metal5, so none of them has the verdict SIGNOFF PASS. No signal or
  clock wire or via lies above Metal5 (``make top-layer``).

13. Revisions r133s, r133m and r133c
====================================

13.1 Status image by revision
-----------------------------

The status image bits that differ between revisions are given below. Bits
25:0 are the same in every revision (specification, section 7).

========  ===============  ===========  ==========  ==========
Revision  Bits 33:26       Bit 34       Bit 35      Bits 47:36
========  ===============  ===========  ==========  ==========
base      Zero             Zero         Zero        Zero
r133      Zero             Zero         Zero        Zero
r133b     ``failed``       Zero         Zero        Zero
r133s     ``failed``       Zero         Zero        Zero
r133m     ``failed``       ``waited``   One         Zero
========  ===============  ===========  ==========  ==========

13.2 Spares of r133s
--------------------

r133s holds 70 clusters of 19 spare cells (specification, section 10.4), on
a 10 x 10 grid of 187.5 um, with every input tied low and every output
open. eco/r133s/spares.txt lists each spare with its master and place, and
``make handoff`` copies it beside r133s's views. The clusters take 15,622
um2, 0.444% of the core, and the utilization is 54.75% by the project's
check and 54.83% by the sign-off. r133s's timing, clock, scan, power and
drop figures equal r133b's within 1 ps and 0.01 point (run r133s_1). A fix
after r133s's base layers are made uses these spares in metal, as r133m
does.

13.3 The metal-only change r133m
--------------------------------

r133m uses 22 spares (3 scan flip-flops, 9 logic cells, 3 delay cells and 7
buf_4) and 2 spare diodes, and changes 61 nets (22 new, 37 rerouted, 2
removed). Its masks are Metal1 to Metal5 with their vias and the metal fill
on them, and no layer below Metal1 differs from r133s (run r133m_1, mask
list build/r133m/masks.txt, copied beside r133m's views). Its figures are
given below, from its own extraction.

==============================  =========================================
Figure                          r133m
==============================  =========================================
Setup, slow, func               +0.073 ns
Hold, fast, func and shift      +0.043 ns
clk_core insertion, slow        2.794 ns rising, 3.484 ns falling
clk_core skew                   0.421 / 0.525 ns slow, 0.247 / 0.337 ns
                                typical, 0.209 / 0.244 ns fast
Scan chains                     2,493 / 2,492 / 2,491 / 467 (section 7)
==============================  =========================================

The pin margins of r133m are given below in ns, from ``make pin-timing`` on
the database of run r133m_1. The ring inputs' hold margin at the slow
corner is 0.14 ns above r133b's, and the path behind the change was not
traced. r133s's database differs from r133b's only by the spares and their
ties, and its margins were not measured.

================================  ====  ==========  =========  =========  ========  ==========  =========
Pins                              Dir   Slow setup  Slow hold  Typ setup  Typ hold  Fast setup  Fast hold
================================  ====  ==========  =========  =========  ========  ==========  =========
spec_data, spec_valid, spec_last  in    5.329       1.854      7.481      1.061     8.663       0.643
spec_ready                        out   5.712       5.187      8.044      2.983     9.188       1.953
res_data, res_valid, res_last     out   3.317       5.114      6.413      2.962     8.049       1.951
res_ready                         in    5.909       2.427      7.843      1.443     8.884       0.922
ring_din, ring_load               in    55.810      0.646      57.366     0.359     58.247      0.186
ring_dout                         out   53.985      4.880      56.258     2.751     57.361      1.773
================================  ====  ==========  =========  =========  ========  ==========  =========

13.4 The metal-only change r133c
--------------------------------

r133c is not released. It is made on r133m's routed database in metal and
via layers alone, and takes every field of a pair's configuration at its
pair start (specification 11.7). Beyond r133m's, it uses 77 spares (68
logic cells of the comparison and 9 buf_4 on its long nets) and 3 spare
diodes, and routes 146 nets, 4 tie nets removed (run r133c_7). Its masks
are Metal1 to Metal5 with their vias, and no layer below Metal1 differs
from r133s (build/r133c/masks.txt: 14 of 377 layers differ, no base layer).
Its figures are given below, from the sign-off's extraction (runs r133c_7
and r133c_signoff_3).

==============================  =========================================
Figure                          r133c
==============================  =========================================
Setup, slow, func               +0.037 ns (r133m's path pair_pick[0] to
                                stored[58]; the mend's worst +0.834 ns)
Setup, typical and fast, func   +2.915 ns, +4.475 ns
Hold, fast, func and shift      +0.044 ns
clk_core insertion, slow        2.847 ns rising, 3.532 ns falling (over
                                3.5 ns, section 4)
Scan chains                     2,493 / 2,492 / 2,491 / 467 (section 7)
Whole sign-off                  SIGNOFF OPEN, routing tool row alone
==============================  =========================================

The pin margins of r133c are given below in ns, from ``make
pin-timing-r133c`` on the database of run r133c_7. They are within 3 ps of
r133m's, but for the result outputs' setup, 8 ps less at slow and 5 ps less
at typical.

================================  ====  ==========  =========  =========  ========  ==========  =========
Pins                              Dir   Slow setup  Slow hold  Typ setup  Typ hold  Fast setup  Fast hold
================================  ====  ==========  =========  =========  ========  ==========  =========
spec_data, spec_valid, spec_last  in    5.329       1.854      7.481      1.061     8.663       0.643
spec_ready                        out   5.712       5.187      8.044      2.983     9.188       1.953
res_data, res_valid, res_last     out   3.309       5.114      6.408      2.962     8.046       1.951
res_ready                         in    5.909       2.427      7.843      1.443     8.884       0.922
ring_din, ring_load               in    55.807      0.644      57.365     0.358     58.246      0.186
ring_dout                         out   53.985      4.880      56.257     2.751     57.361      1.774
================================  ====  ==========  =========  =========  ========  ==========  =========

``make handoff-r133c`` writes r133c's views to build/handoff/r133c as
section 11 gives them for the other revisions, with the mask and spare
lists beside them. On the database of run r133c_7 the GDS's sha256 begins
e7b7c059 and the netlist's 0c5c511b (build/handoff/r133c/manifest.txt).

.. image:: images/r133c_spares.png
   :width: 360
   :alt: r133s's spare clusters with the spares that r133m and r133c use (make r133c-picture, run r133c_7)

14. Two-lane derivative
=======================

The two-lane derivative ``bsf_chip_l2`` (section 12 of the specification)
is a separate part with its own masks, built by the flow from RTL at
7.5188 ns. It has the pads of the one-lane part in the same order on the
same sides, the same package pinout and the same twelve SRAMs. Sections 5
to 8 hold for it. The pad positions of section 2, the clock, timing and
power figures of sections 3, 4, 9 and 10 and the views of section 11 are
the one-lane part's and do not hold: the derivative's pads stand on a die
212 um larger at wider gaps, given in section 14.2, with its pin margins,
clocks, power, views and closing rounds in sections 14.3 to 14.7. Its
figures come from the final database of run l2_rebuild_4, made by three
closing rounds on that run's routed database, unless a section names
another run. The five one-lane revisions stay as released in 1.2.

The outline is given in the table below, from run l2_floorplan_1.

========================  ==========================  ==========================
Figure                    One lane                    bsf_chip_l2
========================  ==========================  ==========================
Die                       2,635 um square             2,847 um square
Core                      1,874.88 um square          2,086.56 um square
Pad gaps (south, west;    14 and 5 um                 22 and 15 um
east)
Scan chains               2,493 / 2,492 / 2,491 /     3,410 / 3,410 / 3,408 /
                          467 (r133m)                 467
Full load at 40 ns        99.7 us                     136.4 us
Spares                    70 clusters, 1,330 cells    91 clusters, 1,729 cells
========================  ==========================  ==========================

The chains are stitched as in section 7, chain 3 through its lockup latch,
and the tester shifts 3,410 cycles for a full load. The spare list is
build/l2/flow/spares/spares.txt.

14.1 Building
-------------

``make signoff-l2`` builds the derivative alone from a clean checkout and
runs its whole sign-off beside every own check. ``make signoff`` stays the
release run of the five one-lane revisions. It runs each sign-off and
check when its database is ready and its share of a 34 GB memory pool is
free (run memory_1), so that it fits the machine's 47 GB without swap: two
sign-offs at three threads fill the pool, and 6 GB are kept for the serial
ECO path. Its wall time is estimated at about 5.5 hours, and no release run
has been made with the schedule.

14.2 Pad table
--------------

The derivative's pads are given below in the order and on the sides of
section 2.1, with the same pad cells and bond pads. Positions are the
centres of the pad cells in die coordinates, read from the derivative's
floorplan database by ``eco/pad_table.py`` (run l2_floorplan_1). The pad
pitch is 102 um on the south and west sides, 95 um on the east and 457 um
between the four north pads, against 94, 85 and 415 um on the one-lane
part.

=====  =====  ======  ======  ==================  ===================
Side   Order  x (um)  y (um)  Signal or supply    Pad cell
=====  =====  ======  ======  ==================  ===================
South  1      402.0   230.0   clk_core            sg13g2_IOPadIn
South  2      504.0   230.0   clk_if              sg13g2_IOPadIn
South  3      606.0   230.0   clk_ring            sg13g2_IOPadIn
South  4      708.0   230.0   IOVDD (I/O, 3.3 V)  sg13g2_IOPadIOVdd
South  5      810.0   230.0   IOVSS (I/O ground)  sg13g2_IOPadIOVss
South  6      912.0   230.0   rst_n               sg13g2_IOPadIn
South  7      1014.0  230.0   test_mode           sg13g2_IOPadIn
South  8      1116.0  230.0   scan_en             sg13g2_IOPadIn
South  9      1218.0  230.0   scan_in[0]          sg13g2_IOPadIn
South  10     1320.0  230.0   scan_in[1]          sg13g2_IOPadIn
South  11     1422.0  230.0   scan_in[2]          sg13g2_IOPadIn
South  12     1524.0  230.0   scan_in[3]          sg13g2_IOPadIn
South  13     1626.0  230.0   VDD (core, 1.2 V)   sg13g2_IOPadVdd
South  14     1728.0  230.0   VSS (core ground)   sg13g2_IOPadVss
South  15     1830.0  230.0   scan_out[0]         sg13g2_IOPadOut16mA
South  16     1932.0  230.0   scan_out[1]         sg13g2_IOPadOut16mA
South  17     2034.0  230.0   scan_out[2]         sg13g2_IOPadOut16mA
South  18     2136.0  230.0   scan_out[3]         sg13g2_IOPadOut16mA
South  19     2238.0  230.0   ring_din            sg13g2_IOPadIn
South  20     2340.0  230.0   ring_load           sg13g2_IOPadIn
South  21     2442.0  230.0   ring_dout           sg13g2_IOPadOut16mA
East   1      2617.0  377.0   res_data[0]         sg13g2_IOPadOut16mA
East   2      2617.0  472.0   res_data[1]         sg13g2_IOPadOut16mA
East   3      2617.0  567.0   res_data[2]         sg13g2_IOPadOut16mA
East   4      2617.0  662.0   res_data[3]         sg13g2_IOPadOut16mA
East   5      2617.0  757.0   res_data[4]         sg13g2_IOPadOut16mA
East   6      2617.0  852.0   res_data[5]         sg13g2_IOPadOut16mA
East   7      2617.0  947.0   res_data[6]         sg13g2_IOPadOut16mA
East   8      2617.0  1042.0  res_data[7]         sg13g2_IOPadOut16mA
East   9      2617.0  1137.0  IOVDD (I/O, 3.3 V)  sg13g2_IOPadIOVdd
East   10     2617.0  1232.0  IOVSS (I/O ground)  sg13g2_IOPadIOVss
East   11     2617.0  1327.0  VDD (core, 1.2 V)   sg13g2_IOPadVdd
East   12     2617.0  1422.0  VSS (core ground)   sg13g2_IOPadVss
East   13     2617.0  1517.0  res_data[8]         sg13g2_IOPadOut16mA
East   14     2617.0  1612.0  res_data[9]         sg13g2_IOPadOut16mA
East   15     2617.0  1707.0  res_data[10]        sg13g2_IOPadOut16mA
East   16     2617.0  1802.0  res_data[11]        sg13g2_IOPadOut16mA
East   17     2617.0  1897.0  res_data[12]        sg13g2_IOPadOut16mA
East   18     2617.0  1992.0  res_data[13]        sg13g2_IOPadOut16mA
East   19     2617.0  2087.0  res_data[14]        sg13g2_IOPadOut16mA
East   20     2617.0  2182.0  res_data[15]        sg13g2_IOPadOut16mA
East   21     2617.0  2277.0  res_valid           sg13g2_IOPadOut16mA
East   22     2617.0  2372.0  res_last            sg13g2_IOPadOut16mA
East   23     2617.0  2467.0  res_ready           sg13g2_IOPadIn
North  1      2108.0  2617.0  VDD (core, 1.2 V)   sg13g2_IOPadVdd
North  2      1651.0  2617.0  VSS (core ground)   sg13g2_IOPadVss
North  3      1194.0  2617.0  IOVDD (I/O, 3.3 V)  sg13g2_IOPadIOVdd
North  4      737.0   2617.0  IOVSS (I/O ground)  sg13g2_IOPadIOVss
West   1      230.0   2442.0  spec_ready          sg13g2_IOPadOut16mA
West   2      230.0   2340.0  spec_last           sg13g2_IOPadIn
West   3      230.0   2238.0  spec_valid          sg13g2_IOPadIn
West   4      230.0   2136.0  spec_data[15]       sg13g2_IOPadIn
West   5      230.0   2034.0  spec_data[14]       sg13g2_IOPadIn
West   6      230.0   1932.0  spec_data[13]       sg13g2_IOPadIn
West   7      230.0   1830.0  spec_data[12]       sg13g2_IOPadIn
West   8      230.0   1728.0  spec_data[11]       sg13g2_IOPadIn
West   9      230.0   1626.0  spec_data[10]       sg13g2_IOPadIn
West   10     230.0   1524.0  spec_data[9]        sg13g2_IOPadIn
West   11     230.0   1422.0  spec_data[8]        sg13g2_IOPadIn
West   12     230.0   1320.0  VDD (core, 1.2 V)   sg13g2_IOPadVdd
West   13     230.0   1218.0  VSS (core ground)   sg13g2_IOPadVss
West   14     230.0   1116.0  spec_data[7]        sg13g2_IOPadIn
West   15     230.0   1014.0  spec_data[6]        sg13g2_IOPadIn
West   16     230.0   912.0   spec_data[5]        sg13g2_IOPadIn
West   17     230.0   810.0   spec_data[4]        sg13g2_IOPadIn
West   18     230.0   708.0   spec_data[3]        sg13g2_IOPadIn
West   19     230.0   606.0   spec_data[2]        sg13g2_IOPadIn
West   20     230.0   504.0   spec_data[1]        sg13g2_IOPadIn
West   21     230.0   402.0   spec_data[0]        sg13g2_IOPadIn
=====  =====  ======  ======  ==================  ===================

14.3 Pin margins
----------------

The worst setup and hold slack of each port group of the derivative
against the budgets of section 9.1 is given below in ns. The figures come
from ``l2/pin_timing.tcl`` on the final database of run l2_rebuild_4 with
the sign-off's extraction of it (``make l2-pin-timing``). Every group keeps
at least 0.36 ns at every corner. The result outputs, whose data leave the
state column's far end, have the least setup margin, and the ring inputs
the least hold margin (0.369 ns at fast, 0.601 ns on release 2.0's layout).

================================  ====  ==========  =========  =========  ========  ==========  =========
Pins                              Dir   Slow setup  Slow hold  Typ setup  Typ hold  Fast setup  Fast hold
================================  ====  ==========  =========  =========  ========  ==========  =========
spec_data, spec_valid, spec_last  in    4.683       2.038      7.140      1.174     8.483       0.720
spec_ready                        out   5.101       5.683      7.689      3.267     8.972       2.127
res_data, res_valid, res_last     out   2.643       5.388      5.965      3.130     7.739       2.063
res_ready                         in    5.134       2.620      7.361      1.555     8.579       0.992
ring_din, ring_load               in    55.243      1.003      57.028     0.598     58.004      0.369
ring_dout                         out   53.742      5.089      56.120     2.870     57.283      1.843
================================  ====  ==========  =========  =========  ========  ==========  =========

14.4 Clocks
-----------

The clk_core tree of the derivative, measured by ``make
final-clock-check`` on the final database of run l2_rebuild_4 with the
sign-off's per-corner parasitics of its hand-off (1.12 times the wire
capacitance at slow, 0.88 at fast) and without derates, is given below. The
sinks are the register and SRAM clock pins, and the clock gates' own pins
inside the tree are left out. Insertion meets the 3.5 ns of section 4 on both
edges at every corner, with 78 ps of margin on the falling edge at slow,
and every skew meets the 0.6 ns limit.

======  ====  ===============  ===============  =======
Corner  Edge  Earliest sink    Latest sink      Skew
======  ====  ===============  ===============  =======
slow    rise  2.417 ns         2.746 ns         0.329 ns
slow    fall  3.032 ns         3.422 ns         0.390 ns
typ     rise  1.565 ns         1.788 ns         0.223 ns
typ     fall  1.972 ns         2.244 ns         0.272 ns
fast    rise  1.072 ns         1.238 ns         0.167 ns
fast    fall  1.331 ns         1.529 ns         0.197 ns
======  ====  ===============  ===============  =======

The tree is built on global-route parasitics at the tree stage, trimmed on
the routing stage's extraction, and trimmed again in each closing round on
the sign-off's extraction (runs l2_clock_2, l2_route_4 and l2_rebuild_3).
At the ECO stage a flip-flop more than 300 um from the buf_16 that clocks
it gets a buf_8 of its own, which the three pair select registers in their
channels' fences take (run l2_rebuild_4).

14.5 Power and static drop
--------------------------

The project's own static check (``make ir`` with the derivative's
variables, 7.5188 ns) gives 2.237% on VDD (26.84 mV) and 2.360% on VSS
(28.32 mV) against the 3% limit, through the same supply pads as the
one-lane part. The sign-off's power and static-drop checks pass on the same
database, and the workload takes 81.09 mW at the typical corner (run
l2_signoff_7).

14.6 Views
----------

``make handoff-l2`` writes the derivative's hand-off folder build/handoff/l2
from its final database: the GDS, DEF, abstract LEF and netlist, the
sign-off's extraction at each corner, a Liberty timing view a corner (each
in a session of its own at 7.5188 ns) and the SDC of each mode, with a
manifest that gives each file's size, hash and origin. ``make l2-views``
writes the flow's own Liberty views beside the final database. On the
final database of run l2_rebuild_4 the GDS, DEF and netlist hashes in the
manifest begin e9261ac2, 9c1228b6 and 0db8c96d. The first rising entry of
res_data[0]'s arc from clk_if reads 7.247 ns in the slow view, 4.521 ns in
the typical and 3.120 ns in the fast one, so that the fast view does not
carry the slow corner's clock-to-output.

14.7 Closing rounds
-------------------

The derivative's final database comes from three closing rounds on its
routed database, each on the sign-off's own extraction of the round before
(flow_l2/close.tcl and l2/finish.tcl). The first two start with a clock
trim, and the last repairs timing alone. The instances that each round
added, resized, moved or removed are listed in l2/close_1_touched.txt,
l2/close_2_touched.txt and l2/close_3_touched.txt, written by
l2/finish.tcl (run l2_rebuild_4). Their slack at slow in func, on each
round's own timing before the reroute of the touched nets, is given below.

=======  ===========================  ==========================  ======================================
Round    Setup wns before, after      Hold wns before, after      Instances
=======  ===========================  ==========================  ======================================
close_1  -0.270, +0.052 ns            -0.119, +0.049 ns           60 added (37 clock trim buffers), 19
                                                                  resized, 7 moved; 133 nets rerouted
close_2  +0.046, +0.085 ns            +0.039, +0.039 ns           12 added (12 clock trim buffers), 1
                                                                  resized, 1 moved; 26 nets rerouted
close_3  +0.051, +0.051 ns            +0.031, +0.031 ns           none
=======  ===========================  ==========================  ======================================

The routed database read -0.322 ns at slow on the sign-off's extraction,
and the first round's clock trim took setup to -0.270 ns before its repair.
Shift mode kept +15.7 ns of setup and at least +0.031 ns of hold in every
round. The three rounds added or moved 80 of 97,440 cells (0.082%).
