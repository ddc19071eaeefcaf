=======================================================
Brillouin Spectrum Fitter: Specification and Floorplan
=======================================================

1. Overview
===========

The fitter takes one Brillouin gain spectrum per fiber position from an
averaging front end and fits a Lorentzian to it by Levenberg-Marquardt (LM).
A spectrum is 256 bins of 16 bits on a uniform frequency grid. For every
position the chip returns center, width, peak and offset (16 bits each) and a
status byte. All parameters are in bin units, so the host converts them to
frequency with its own grid.

The chip is ``bsf_chip`` in IHP SG13G2. It holds the pad ring and the core
``bsf_core``. The core clock runs at 128 MHz or 133 MHz, depending on the
revision (section 1.1). Spectra enter and results leave on 16-bit
valid/ready ports in a 50 MHz interface clock domain, and a 10 MHz
daisy-chained register ring carries configuration and status.

The main figures are given in the table below.

============================  ==========================================
Figure                        Value
============================  ==========================================
Core clock                    7.8125 ns (7.5188 ns in every later revision)
Interface clock               20 ns
Ring clock                    100 ns
Lanes built                   1 (``LANES`` in ``bsf_pkg``)
Cycles per position           9,216 with one lane, 4,608 with two
Profile time                  about 142 ms for 2,048 positions at 133 MHz
Passes per fit                at most 9
Positions per profile         1 to 2,048
SRAMs                         4 x 256x16, 8 x 256x64
Supply                        1.2 V core, 3.3 V I/O
============================  ==========================================

1.1 Revisions
-------------

Revision r133 is made from the routed base by a timing ECO (section 11.2).
Revision r133b is made from the routed r133 database by a functional ECO
(section 11.4) that changes only the fifth result word (section 4.6) and bits
33:26 of the status image (section 7). Revision r133s adds spare cells to
r133b (section 11.5) and keeps its function. Revision r133m is made from the
routed r133s database in metal and via layers alone (section 11.6) and adds
status bits 34 and 35 (section 7). Revision r133c is made in the same way
from r133s (section 11.7) and carries r133m's change and one more: every
field of a pair's configuration is the one in force at its pair start
(section 2.3). Apart from the core clock and these changes, the
configuration fields, ports, pads and all behavior are the same in every
revision. The new registers of r133b join the scan
chains (section 6.3), and its pin margins and power are given in the tables
of *Brillouin Spectrum Fitter: Integration Notes*. The revisions are given
in the table below.

========  =======  ==========  ==========================  =================  ===================
Revision  Release  Core clock  Fifth result word           Status bits 33:26  Status bits 35:34
========  =======  ==========  ==========================  =================  ===================
base      1.0      128 MHz     ``{8'h00, status}``         Zero               Zero
r133      1.0      133 MHz     ``{8'h00, status}``         Zero               Zero
r133b     1.1      133 MHz     ``{4'h0, passes, status}``  ``failed``         Zero
r133s     1.2      133 MHz     ``{4'h0, passes, status}``  ``failed``         Zero
r133m     1.2      133 MHz     ``{4'h0, passes, status}``  ``failed``         ``{1, waited}``
r133c     2.1      133 MHz     ``{4'h0, passes, status}``  ``failed``         ``{1, waited}``
========  =======  ==========  ==========================  =================  ===================

A host tells an r133b part from a release 1.0 part by the first result it
reads: bits 11:8 of the fifth word are never zero on r133b and always zero on
the base and r133. It tells an r133m part from every earlier revision by any
status read, since bit 35 reads 1 on r133m and r133c and 0 on the others.
r133s reads the same as r133b at every port, and r133c the same as r133m.

Revisions base to r133m take ``start_width`` and ``warm_enable`` for a pair
when its A start values are prepared, which can be up to about 15 slots
before the pair start when the current pair's first fit ends early, and the
other fields at the pair start. A ring load that reaches the core in between
gives that pair the new pass limit, convergence shift and damping with the
old start width or warm-start setting, for A and B. r133c and the derivative
of section 12 take every field at the pair start.

2. Function
===========

2.1 Data flow
-------------

Spectra arrive on the west pads and pass through the spectrum loader, which
writes them into the idle set of two ping-pong bank sets. Two positions (A and
B) of a pair are fitted together. The evaluation lanes read the active bank
set, compute model, residual and Jacobian for every bin and sum them into
normal-equation sums. The solver reduces the lanes' sums, applies damping and
solves the 4x4 system for a step. Iteration control accepts or rejects each
candidate, keeps the best parameters, writes the final fit to the state banks
for a warm start in the next profile, and sends the results to the east pads.

The sizing constant ``LANES`` (1 or 2) is set in ``bsf_pkg``. With two lanes
lane 0 evaluates bins 0 to 127 and lane 1 bins 128 to 255. With one lane the
single lane evaluates all 256 bins. The chip is built with one lane.

The planned size is 50,691 standard cells, the count of the one-lane chip
after synthesis, with pads and SRAMs not counted. It replaces the estimate
of the statement of work, about 32,000 cells, which allowed 10,000 for a lane,
6,000 for the solver and 6,000 for the rest of the core. The specification's
cells limit of 64,000, twice that estimate, bounds the size check of the
synthesized netlist, and the netlist passes it.

The standard cells of each unit are given in the table below. The flat counts
come from ``make lanes``, and the unit counts from ``make units``, a synthesis
with the same steps, Liberty, ABC script and excluded cells that reads the
hierarchy with ``read_slang --keep-hierarchy`` and keeps it at the modules
named in the table. Other modules are flattened into their parents, and every
kept module gets its own tie cells.

=======================  ===============================================  ========  =======  =======================
Unit                     Modules                                          Estimate  LANES 1  LANES 2
=======================  ===============================================  ========  =======  =======================
Evaluation lanes         ``eval_lane``                                    10,000    24,245   48,677 (24,399, 24,278)
Solver                   ``lm_solver``, ``solver_*``                      6,000     17,405   17,886
Rest of the core         the six rows below                               6,000     13,083   13,003
Iteration control        ``fit_control``                                            6,754    6,785
Spectrum loader          ``spectrum_loader``                                        1,751    1,768
Result port              ``result_port``                                            75       75
Configuration ring       ``config_ring``                                            512      512
FIFOs and synchronizers  ``async_fifo``, ``sync_cell``, ``reset_sync``              3,112    3,103
Core and bank registers  ``bsf_core``, ``spectrum_bank``, ``state_bank``            879      760
Tie cells                one of each kind where needed                              19       22
Sum of the units                                                          32,000    54,733   79,566
Flat synthesis                                                                      50,691   75,198
Scan flops               all flops, swapped at the floorplan                        7,908    10,660
=======================  ===============================================  ========  =======  =======================

The sum of the units is 8.0% above the flat count at one lane and 5.8% at
two, because constants and unused outputs do not cross a kept boundary. The
flop counts nearly agree (7,909 against 7,908 at one lane), so the difference
is combinational. The two copies of ``eval_lane`` map 121 cells apart, which is
the spread of the mapping itself. The scan swap adds no cell. It
replaces sg13g2_dfrbpq_1 (48.99 um2) by sg13g2_sdfrbpq_1 (63.50 um2), which
adds 114,777 um2 at one lane and 154,719 um2 at two. Synthesis maps every
register to a kit flop before its generic passes, so equal flops are not
merged and state machines keep their RTL codes, and each flop carries the
name of its RTL register.

The lane, the solver and the rest of the core are each at least twice their
estimates. The cells go mainly to the structures below.

* A lane holds six pipelined radix-4 Booth multipliers of 17 x 17 to 24 x 24
  bits and 14 accumulators of 40 bits, whose sums and hold registers take
  1,120 of its 2,761 flops.
* The solver's multiply-add unit, with its 24 x 24 bit product, 48-bit
  alignment and normalization, takes 9,230 cells, and the 12-entry register
  file with three read ports and the stored sums of both slots (910 flops)
  take 5,446 more.
* Iteration control keeps candidate and best parameters (64 bits each) and a
  41-bit best sum of squares for both slots, and adds the 41-bit decision
  sums, the start-value selection, the result word multiplexers and the
  16-bit width divider.
* The loader registers every FIFO word and keeps the peak bin, maximum and
  minimum of each of the four spectra held in the banks.
* The result port is only its handshake, because its FIFO is counted with the
  FIFOs.
* The ring holds its shift register, a configuration image on each side of
  its crossing and the status snapshot (186 flops).
* Each of the two FIFOs stores 16 words of 17 bits in flops behind a 16 to 1
  read multiplexer (290 flops a FIFO), and 28 synchronizers add 56 flops.
* The core's own cells are mainly the four 64-bit state-bank capture
  registers with their 2 to 1 multiplexers and the 16-bit read register of
  each spectrum bank.

2.2 Units
---------

Each unit is one module in its own file.

===================  ======================  ======================================================
Module               Clock                   Function
===================  ======================  ======================================================
``spectrum_loader``  clk_if, clk_core        Input handshake, spectrum FIFO, bank writes, peak search
``spectrum_bank``    clk_core                RM_IHPSG13_1P_256x16_c2_bm_bist and its read register
``eval_lane``        clk_core                Model, residual, Jacobian and 14 accumulators
``lm_solver``        clk_core                Lane reduction, floating-point LDL^T solve, step
``fit_control``      clk_core                Pass schedule, accept/reject, damping, start values
``state_bank``       clk_core                RM_IHPSG13_1P_256x64_c2_bm_bist
``result_port``      clk_core, clk_if        Result FIFO and output handshake
``config_ring``      clk_ring, clk_core      Ring shift register, configuration and status images
``clock_gate``       any                     sg13g2_slgcp_1
``sync_cell``        any                     Two-stage synchronizer
``reset_sync``       any                     Asynchronous assert, synchronous release
``async_fifo``       any                     Gray-pointer FIFO between two clocks
``bsf_core``         all                     Unit connections, bank multiplexers
``bsf_chip``         all                     Pad ring and core
===================  ======================  ======================================================

2.3 Schedule
------------

A lane takes four core cycles per bin, so a pass over the lane's bins takes
``PASS = 4 * 256 / LANES`` cycles (512 with two lanes). Slot boundaries fall
every ``PASS`` core cycles, the first in the first core cycle after the
state-bank clear has finished (status bit 25). A pass reads one bin every
four cycles, starting at a slot boundary. The two positions of a pair
alternate: pass k of A in the A slot, then pass k of B in the B slot, then
pass k+1 of A. A round is one A slot followed by one B slot.

While the lanes run B, the solver works on A. The window for one position is
measured from its last bin read in pass k to the first bin read of its pass
k+1, which is ``PASS + 4`` cycles. Reduction, accept/reject decision, solve,
candidate update and broadcast for that position must be complete inside this
window, so the schedule never waits for the solver. Iteration control still
holds a slot's pass until its candidate is loaded, and the testbench asserts
that this never happens and that the window is met at both clock periods.

A pass is a candidate evaluation. Pass 1 evaluates the start values. The
decision after pass k (section 4.1) either ends the fit or leads to a solve
for the candidate of pass k+1. A fit ends at the decision after its last pass.
A slot whose fit has ended stays idle (no bank reads) for its slot time.

A pair changes at a slot boundary. The next pair's A slot starts at the first
slot boundary at which

* both fits of the current pair have ended, or are known to end because the
  pass count of the one still running has reached the pass limit,
* the loader reports the next bank set complete,
* the result FIFO has room for the current pair's results not yet written, and
* the next pair's A start values are loaded, under the ``start_width`` and
  ``warm_enable`` now in force.

With no pair running, the loader reports a bank set complete at most 6 core
cycles after the ``clk_if`` edge that takes its last beat (5 when every
synchronizer stage resolves at once, as in RTL simulation), and the next
pair's A start values are loaded 21 core cycles after that report (25 with
``warm_enable`` set). A ring load that changes ``start_width`` or
``warm_enable`` after they are loaded has them loaded again under the new
fields, in the same time, and with ``warm_enable`` set only once the current
pair's A result is written. A pair change due in that time waits for the next
slot boundary, so such a load can delay a pair by one slot.

A pair never changes at the boundary that ends an A slot in which bins were
read, because the lanes still hold that slot's last bins when the new start
values would be broadcast. The change then waits for the next boundary.

With the spectra ready and the result port drained, pair changes cost no
cycle: in a sustained workload in which every fit runs nine passes, a pair
takes exactly ``18 * PASS`` cycles, which is 4,608 cycles per position with two
lanes and 9,216 with one. The throughput rule is given in section 9.

2.4 Start values
----------------

The loader runs a coarse peak search on every spectrum as it arrives. It keeps
the largest bin value ``ymax``, the index ``xpk`` of its first occurrence and
the smallest bin value ``ymin``. The peak-search start values are

=========  =============================================================
Parameter  Start value
=========  =============================================================
center     ``xpk * 256``
width      ``start_width`` from the configuration, read as 512 if lower
peak       ``ymax - ymin``
offset     ``ymin``
=========  =============================================================

When ``warm_enable`` is set, the state-bank word of the position is read
before the position's first pass. The stored word (section 5.2) is used as the
start values if its width is not zero and ``|xpk * 256 - center_stored|`` is at
most ``width_stored``. Otherwise the peak-search values are used. Status bit 2
records a warm start.

A position's state word is read only after that position's previous result has
been written to the result FIFO. This matters when the profile has one or two
positions, where the next pair's positions are the current pair's. The design
keeps the rule for every profile length: with ``warm_enable`` set, the next
pair's A start values are read only after the current pair's A result has been
written to the result FIFO.

2.5 Profiles and end of profile
-------------------------------

The front end marks bin 255 of every spectrum with ``spec_last``. A profile is
``profile_length`` consecutive spectra (configuration, 1 to 2,048, where 0
means 2,048). The loader numbers the spectra of a profile from 0, pairs them
in order (0 and 1, 2 and 3, and so on) and restarts at 0 after the last one.
If the profile length is odd, its last spectrum forms a pair with slot B empty.
Such a pair is fitted and returns one result, and slot B's passes are idle.
``profile_length`` is sampled at the first beat of a spectrum while the
position count is 0. A dropped spectrum (section 2.6) takes no position
number, so the next spectrum samples it again.

2.6 Alignment
-------------

The loader counts the beats of each spectrum. A spectrum is stored only if
``spec_last`` arrives on its 256th beat. A beat with ``spec_last`` earlier than
that, or a 256th beat without ``spec_last``, ends the spectrum: its beats are
discarded, the drop counter in the status image is incremented, and in the
second case beats are discarded up to and including the next ``spec_last``.
After a reset the loader starts at bin 0 with the next accepted beat. If the
front end was in the middle of a spectrum, that spectrum is dropped by the rule
above and the next one is aligned again. The position number restarts at 0
after every reset, so the host must restart its profile after a reset.

3. Lane arithmetic
==================

All lane arithmetic is integer. ``>>`` is an arithmetic right shift, which
rounds toward minus infinity. ``*`` is an exact product. No intermediate value
exceeds the widths listed, and the testbench and the model check the term
bounds.

3.1 Parameter formats
---------------------

The four parameters are unsigned 16-bit values with these units and limits.

=========  ========  ============  ==========  ===========
Parameter  Symbol    Format        Minimum     Maximum
=========  ========  ============  ==========  ===========
center     ``c``     Q8.8 bins     0           65535
width      ``w``     Q8.8 bins     512 (2.0)   65535
peak       ``p``     counts        0           65535
offset     ``o``     counts        0           65535
=========  ========  ============  ==========  ===========

The width is the full width at half maximum. The half width is
``gamma = w / 512`` bins. With every broadcast, iteration control also sends
``r = floor(2**24 / w)``, which is ``1 / gamma`` in unsigned Q1.15 and at most
32768.

3.2 Per-bin evaluation
----------------------

For a bin with index ``x`` (0 to 255) and sample ``y`` (unsigned 16 bits),
with the parameter set of the bin's slot, a lane computes

.. code-block:: text

   d    = x * 256 - c                 signed, Q8.8
   u    = (d * r) >> 13               signed, Q9.10, |u| < 2**18
   u2   = (u * u) >> 10               unsigned, Q16.10
   t    = u2 + 1024                   1 + u^2, Q16.10, 11 to 27 bits

The Lorentzian ``L = 1 / t`` uses a 64-entry table and one Newton step.

.. code-block:: text

   n    = bit length of t             11 to 27
   m    = t >> (n - 16) if n >= 16 else t << (16 - n)      2**15 <= m < 2**16
   y0   = TABLE[(m >> 9) & 63]
   e    = (m * y0) >> 15
   f    = 2**17 - e
   y1   = min((y0 * f) >> 16, 65535)
   L    = y1 >> (n - 11)              unsigned Q0.16

   TABLE[i] = floor(2**31 / (2**15 + 512 * i + 256))       for i = 0 to 63

Model, residual and Jacobian follow.

.. code-block:: text

   mdl  = ((p * L) >> 16) + o         unsigned, at most 17 bits
   res  = y - mdl                     signed, 18 bits
   LL   = L * L                       unsigned, 32 bits
   L2   = LL >> 16                    Q0.16
   g    = (u * L2) >> 10              signed Q0.16, u L^2
   h    = (g * r) >> 15               signed Q0.16, u L^2 / gamma
   jc   = (p * h) >> 8                signed, |jc| < 2**23
   v    = (u * g) >> 10               unsigned Q0.16, u^2 L^2
   kw   = (v * r) >> 15               unsigned Q0.16
   jw   = (p * kw) >> 8               unsigned, jw < 2**22
   jp   = L

``jc``, ``jw`` and ``jp`` are the derivatives of the model with respect to one
least significant bit of center, width and peak, scaled by ``2**15``,
``2**16`` and ``2**16``. The derivative with respect to the offset is 1.

3.3 Sums
--------

Each lane keeps 14 signed 40-bit accumulators. For every bin it adds one term
to each, in one 40-bit add per accumulator and cycle, from a registered term.
The terms below are each less than ``2**31`` in magnitude.

=====  ======  ===========================  ===============
Index  Name    Term                         Solver exponent
=====  ======  ===========================  ===============
0      cc      ``(jc * jc) >> 15``          -15
1      cw      ``(jc * jw) >> 14``          -17
2      cp      ``(jc * jp) >> 8``           -23
3      co      ``jc``                       -15
4      ww      ``(jw * jw) >> 14``          -18
5      wp      ``(jw * jp) >> 8``           -24
6      wo      ``jw``                       -16
7      pp      ``LL >> 1``                  -31
8      po      ``jp``                       -16
9      gc      ``(jc * res) >> 9``          -6
10     gw      ``(jw * res) >> 9``          -7
11     gp      ``(jp * res) >> 3``          -13
12     go      ``res``                      0
13     rr      ``(res * res) >> 4``         (integer)
=====  ======  ===========================  ===============

The offset-offset entry of the normal matrix is the bin count, 256, and needs
no accumulator. A pass adds at most 256 terms, so every sum lies within
``256 * (2**31 - 1) < 2**39`` and a signed 40-bit accumulator cannot
overflow. The accumulators therefore carry no overflow bit. An assertion in
the lane checks the bound in simulation.

On the last bin of a pass, the 14 sums are copied into a hold register and the
accumulators are cleared, so the first term of the next pass starts a new sum.
The hold register keeps the sums until the next pass ends.

4. Solver and iteration control
===============================

4.1 Decision
------------

After each pass of a position, the solver adds the two lanes' 40-bit sums into
41-bit sums (with one lane it takes the lane's sums). The squared error is
``sse``, the reduced ``rr`` sum. Iteration control keeps for each slot the
best parameters, the best ``sse``, the damping exponent ``k``, the pass count
and the status bits, and the solver keeps the best sums.

* After pass 1 the candidate (the start values) is always accepted.
* After pass j of 2 or more, the candidate is accepted if its ``sse`` is less
  than the best ``sse``, and otherwise rejected.
* On acceptance the candidate becomes the best parameters, its sums and
  ``sse`` become the best ones, and (from pass 2) ``k`` becomes
  ``max(k - 2, -12)``. On rejection ``k`` becomes ``min(k + 2, 12)``.
* The fit converges after pass j of 2 or more, accepted or rejected, when
  ``conv_shift`` is not zero and ``|sse - best_sse| <= best_sse >> conv_shift``,
  with ``best_sse`` taken before the decision. A rejected candidate counts
  because near the optimum the integer steps are zero or one and every
  candidate is rejected.
* The fit ends when it converges or when j equals the pass limit.
* Otherwise the solver computes the next candidate from the best sums with
  damping ``lambda = 2**k``.

``k`` starts at ``lambda_start`` (clamped to -12 to 12) for every fit.

4.2 Floating-point format
-------------------------

The solver works in a floating-point format with a 24-bit significand. A
number is a sign ``s``, a significand ``m`` and an exponent ``e`` and has the
value ``(-1)**s * m * 2**e``. A non-zero number has ``2**23 <= m < 2**24``.
Zero has ``s = 0``, ``m = 0`` and ``e = 0``. The exponent is a signed 10-bit
integer, and no operation of a fit leaves -512 to 511. There are no
infinities, no not-a-number values and no subnormal numbers.

``norm(s, M, E)`` turns a magnitude ``M`` (an integer) with exponent ``E``
into this format by truncation: zero if ``M = 0``; otherwise, with ``b`` the bit
length of ``M``, ``m = M >> (b - 24)`` and ``e = E + b - 24`` if ``b > 24``, and
``m = M << (24 - b)`` and ``e = E - (24 - b)`` otherwise.

Conversion of a reduced sum ``S`` with solver exponent ``X`` (section 3.3) is
``norm(S < 0, |S|, X)``. The constant 256 is ``m = 2**23``, ``e = -15``.

4.3 Operations
--------------

The solver has one multiply-add unit and one divider.

``fma(a, b, c)`` computes ``a * b + c``:

#. If ``a`` or ``b`` is zero, the result is ``c``.
#. ``P = ma * mb``, ``eP = ea + eb``, ``sP = sa xor sb``.
#. If ``c`` is zero, the result is ``norm(sP, P, eP)``.
#. Otherwise ``Y = mc << 24`` with ``eY = ec - 24``. The operand with the
   smaller exponent has its magnitude shifted right (truncated) by the exponent
   difference, and the larger exponent ``E`` is kept. A shift of 48 or more
   gives zero.
#. ``V`` is the signed sum of the two aligned operands, and the result is
   ``norm(V < 0, |V|, E)``.

``neg(a)`` flips the sign of a non-zero number. ``recip(a)`` for ``a > 0`` is
``q = floor(2**47 / ma)``. If ``q = 2**24`` the result is ``m = 2**23`` and
``e = -46 - ea``, otherwise ``m = q`` and ``e = -47 - ea``.

4.4 Damped solve
----------------

Parameters are indexed 0 center, 1 width, 2 peak, 3 offset. ``A[i][j]`` is
the best sum of the entry (``A[3][3] = 256``), and ``G[i]`` is the best
gradient sum (gc, gw, gp, go). The damping factor is ``LAM`` with ``m = 2**23``
and ``e = k - 23``. The step ``delta`` is computed in exactly this order.

.. code-block:: text

   M[i][i] = fma(A[i][i], LAM, A[i][i]);  M[i][j] = A[i][j] for i != j

   for j = 0 to 3:
       d = M[j][j]
       for q = 0 to j-1:   d = fma(neg(F[j][q]), E[j][q], d)
       R[j] = recip(d) if d > 0, else zero (status bit 4)
       for i = j+1 to 3:
           s = M[i][j]
           for q = 0 to j-1:   s = fma(neg(F[i][q]), E[j][q], s)
           E[i][j] = s
           F[i][j] = fma(s, R[j], zero)

   for i = 0 to 3:
       z = G[i]
       for q = 0 to i-1:   z = fma(neg(F[i][q]), Z[q], z)
       Z[i] = z
   for i = 0 to 3:         Y[i] = fma(Z[i], R[i], zero)
   for i = 3 down to 0:
       t = Y[i]
       for q = i+1 to 3:   t = fma(neg(F[q][i]), D[q], t)
       D[i] = t            delta[i] = D[i]

A zero or negative pivot gives a zero reciprocal, which holds that parameter
and keeps the solve defined. This happens when the peak is zero, since the
center and width columns of the Jacobian are then zero.

4.5 Step and candidate
----------------------

Each ``delta[i]`` is converted to an integer by truncation toward zero:
``m << e`` for ``e >= 0`` and ``m >> -e`` otherwise, with the magnitude limited to
``2**17 - 1``, and the sign applied. The candidate is the best parameter plus this
integer, clamped to the limits of section 3.1. Status bit 3 records a clamp, which
is a sum outside the limits (a candidate that lands exactly on a limit is not
clamped).
Iteration control then computes ``r = floor(2**24 / w)`` for the candidate and
broadcasts ``c``, ``r``, ``p`` and ``o`` to every lane's parameter set of the
slot.

4.6 Result and status
---------------------

The result of a position is its best parameters at the end of its fit. A fit
fails if it did not converge or its peak is zero. The result words of a failed
fit still carry its best width, and its state word is the best center, peak
and offset with width zero. A fit that converges on its last allowed pass sets
both bit 0 and bit 1. The status byte is given in
the table below.

===  ============  ==========================================================
Bit  Name          Set when
===  ============  ==========================================================
0    converged     The fit converged (section 4.1)
1    limit         The fit ended at the pass limit
2    warm          The start values came from the state banks
3    clamped       Some candidate of the fit was clamped to a limit
4    singular      Some solve of the fit had a zero or negative pivot
5    failed        The fit failed, so its stored width is zero
6-7  (zero)
===  ============  ==========================================================

The fifth word of a result, the status word, carries the status byte in bits
7:0. In revision r133b its bits 11:8 carry ``passes``, the number of passes
that the fit evaluated (section 2.3), for converged, failed and limit-ended
fits alike. ``passes`` is the pass number of the fit's last decision
(section 4.1). It lies between 1 and the fit's effective pass limit, which is
``pass_limit`` as sampled at the fit's pair start (section 7), with 0 and
values above 9 read as 9. The effective limit is therefore 1 to 9, and a fit
that ends at the limit gives that number (9 when ``pass_limit`` is 0).
Convergence is tested only from pass 2, so ``passes`` is 1 only when the
effective limit is 1. The status word of each revision is given in the table
below.

=====  ==================  ==================
Bits   Base and r133       r133b
=====  ==================  ==================
7:0    ``status``          ``status``
11:8   Zero                ``passes``
15:12  Zero                Zero
=====  ==================  ==================

5. Memories
===========

5.1 Spectrum banks
------------------

Bank ``2 * h + s`` (h = 0, 1; s = 0, 1) holds the half ``h`` of the spectra of
bank set ``s``: bin ``b`` of the position in slot ``t`` is at address
``t * 128 + (b mod 128)`` of bank ``2 * (b div 128) + s``. With two lanes,
lane ``l`` reads banks ``2 * l`` and ``2 * l + 1``. With one lane, the lane reads
bins 0 to 127 from bank ``s`` and bins 128 to 255 from bank ``2 + s``. The
loader writes only the idle set and the lanes read only the active set, so no
bank is written and read in the same cycle.

Each bank output is captured by a register in ``spectrum_bank`` at the macro's
pin edge. A read requested in cycle n is available from that register in
cycle n + 2.

5.2 State banks
---------------

State bank ``b`` holds the last fit of positions ``256 * b`` to
``256 * b + 255``, at address ``position mod 256``. A word is
``{center, width, peak, offset}``, center in bits 63 to 48. A failed fit stores
width zero. Each facing pair of banks has one 2:1 select and capture register
in its channel, and a 4:1 select register follows, so a read requested in
cycle n is available in cycle n + 3. A_DIN and A_ADDR are shared by all eight
banks.

After every reset of the core, iteration control writes zero to every word of
all eight banks (256 cycles, all banks in parallel) before the first pair
starts. Warm state is lost at every reset.

5.3 Macro pins
--------------

A_BM is tied high, the BIST inputs low and A_DLY high. A_MEN is held low while
``test_mode`` is high, so scan shift writes no memory.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The three clocks are mutually asynchronous. Their pads sit at the southwest
corner.

========  ============  =========================  ==================================
Clock     Period (ns)   Mode ``shift``             Domain
========  ============  =========================  ==================================
clk_core  7.8125        40                         Banks, lanes, solver, control
clk_if    20            40                         Spectrum input, result output
clk_ring  100           40                         Ring shift register and images
========  ============  =========================  ==================================

Crossings use only these structures: the spectrum FIFO (``async_fifo``, 16
words of 17 bits), the result FIFO (``async_fifo``, 16 words of 17 bits,
room for three results), the configuration image (toggle request through
``sync_cell``, image held stable until acknowledged) and the status image
(the same in reverse). Large register groups with a common enable are clocked
through ``clock_gate``.

6.2 Resets
----------

``rst_n`` is the only reset pin. Each domain has a ``reset_sync`` that asserts
its reset asynchronously and releases it on the second rising edge of its own
clock after ``rst_n`` rises. ``rst_n`` must be held low for at least 400 ns,
four periods of the slowest clock, which covers the two-stage release of every
domain and the longest handshake (the ring's configuration toggle). In mode
``func`` a clock may be stopped only while ``rst_n`` is low, and may start
after ``rst_n`` has risen. Its domain then leaves reset on the second rising
edge of that clock.

The table below gives what a reset does in each domain.

==========  ============================================================================
Domain      Effect
==========  ============================================================================
clk_core    Fits in progress are abandoned and their results are lost. Bank sets,
            loader state, the spectrum FIFO's read side and the result FIFO's write
            side are cleared. The state banks are cleared (section 5.2). The
            configuration returns to its reset values. The ``results`` and
            ``dropped`` counts, from r133b also the ``failed`` count, in r133m also
            ``waited``, and the status snapshot are cleared.
clk_if      The input and output registers and the FIFOs' interface sides are cleared.
            ``spec_ready`` and ``res_valid`` are low.
clk_ring    The shift register and the status image are cleared, and the configuration
            image returns to its reset values.
==========  ============================================================================

No port accepts a transfer while the logic behind it is in reset.
``spec_ready`` stays low until both the clk_if and clk_core domains have left
reset (the core's state is carried to clk_if by a ``sync_cell``), and
``res_valid`` stays low while clk_if is in reset. The first spectrum beat is
accepted on the first clk_if edge at which ``spec_ready`` is high.

6.3 Modes
---------

In mode ``func``, ``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both
are 1 and all three clocks run at 40 ns. Clock gates pass the clock while
``test_mode`` is high, and the reset synchronizers pass ``rst_n`` directly.
Full scan uses four chains from ``scan_in[3:0]`` to ``scan_out[3:0]``. Chains 0
to 2 hold clk_core registers, and chain 3 holds clk_if then clk_ring registers
with a lockup latch between them. No chain ends on a synchronizer's first
stage. The chains are stitched in the flow, and the RTL drives ``scan_out`` low.

The flow stitches the chains after global placement. The clk_core registers
are split by height into three bands of equal count, one chain each, and
every chain visits its registers in rows of 64, alternating west to east and
east to west. The lockup latch (``scan_lockup_3``, an active-low latch on
clk_if) is open while clk_if is low, so the first clk_ring register receives
the last clk_if bit half a period after it was launched. Each ``scan_out``
pad is driven by an AND of ``scan_en`` and the chain's last register, so the
scan outputs stay low in mode ``func`` as in the RTL.

The table below gives the chain lengths, which the scan-shift simulation
reads from the chain report of the flow (base and r133), of the r133b patch
(r133b and r133s) or of the r133m patch. Revision r133b stitches its new
registers into the chains of their domains, eight a chain (section 11.4).
r133s's tied spare flip-flops are on no chain, and r133m stitches its three
spare registers into chains 0, 2 and 3 (section 11.6).

=====  ======================  =============  ============  ======
Chain  Clock                   Base and r133  r133b, r133s  r133m
=====  ======================  =============  ============  ======
0      clk_core                2,484          2,492         2,493
1      clk_core                2,484          2,492         2,492
2      clk_core                2,482          2,490         2,491
3      clk_if, then clk_ring   458            466           467
=====  ======================  =============  ============  ======

Scan shifting replaces the contents of every register, so a fit, a transfer
or a ring access that is under way when ``test_mode`` rises has no defined
outcome. After mode ``shift`` the chip must be reset before it is used in
mode ``func``.

7. Configuration ring
=====================

The ring is a 48-bit shift register in the clk_ring domain. On a rising edge
of ``clk_ring`` with ``ring_load`` low, it shifts by one bit toward its most
significant end, taking ``ring_din`` into bit 0. ``ring_dout`` is bit 47, so
chips can be chained. On an edge with ``ring_load`` high, the shift register is
copied into the configuration image and, in the same edge, the status image is
copied into the shift register.

The configuration image is carried to the core by a toggle handshake. The
core takes it within four core cycles of the load edge, and the
acknowledgement ends the transfer on the second ring edge after the load. A
load while a transfer is still pending updates the status read but not the
configuration, and status bit 24 is then captured as 1. A load while the core domain is in reset returns bit 25 clear,
and its configuration reaches the core when the core leaves reset. The
transfer is pending until then. Iteration control samples the configuration
at every pair start (in r133c and the derivative; section 1.1 gives the
earlier revisions), and the loader samples ``profile_length`` at every
profile start, so a load during a running fit changes nothing until the next
pair.

The configuration fields are given in the table below.

=======  ==================  =======  ===============================================
Bits     Field               Reset    Meaning
=======  ==================  =======  ===============================================
0        warm_enable         0        Use state-bank words as start values
4:1      pass_limit          9        Passes per fit, 1 to 9; 0 and above 9 mean 9
9:5      conv_shift          10       Convergence threshold; 0 disables the test
14:10    lambda_start        -4       Signed start exponent of the damping
30:15    start_width         4096     Peak-search start width, Q8.8, read as 512
                                      if lower
41:31    profile_length      0        Positions per profile; 0 means 2,048
47:42    (reserved)          0        Ignored
=======  ==================  =======  ===============================================

The status image is given in the table below.

=======  ==================  ===============================================
Bits     Field               Meaning
=======  ==================  ===============================================
15:0     results             Results written to the result FIFO, modulo 2**16
23:16    dropped             Spectra dropped by the alignment rule, saturating
24       busy                A configuration transfer was pending at the load
25       ready               The state-bank clear after reset has finished
33:26    failed              From r133b, results with status bit 5 (failed)
                             set, saturating at 255. Zero in the base and
                             r133
34       waited              In r133m, a pair start has been held back for
                             lack of result FIFO room since reset. Zero in
                             earlier revisions
35       revision mark       1 in r133m, zero in earlier revisions
47:36    (zero)
=======  ==================  ===============================================

In revision r133b, ``failed`` is counted in the clk_core domain in the clock
edge in which ``results`` counts the same result, when its fifth word is
written to the result FIFO. It saturates at 255 and is cleared only by
``rst_n``, through the clk_core reset (section 6.2), together with
``results`` and ``dropped``. It is therefore a count of failed results since
reset, to be checked against status bit 5 of the results that the host has
read, and not a counter whose difference between two reads gives the
failures in between. Results still in the result FIFO are already counted.

The counts cross to the clk_ring domain together in the status snapshot
(section 6.1), so one status read returns the counts of one instant. A new
snapshot is taken in the clk_core cycle after the previous one is
acknowledged, and the ring side copies it into the status image once the
request toggle has passed a two-stage synchronizer, on the third clk_ring
edge after the snapshot. The acknowledge takes two to three clk_core cycles
through its own synchronizer, so the next snapshot follows that edge by at
most four clk_core cycles (30 ns at 133 MHz, less than one clk_ring period)
and replaces the image on the third clk_ring edge after the one that loaded
it. At a ring load the status image is therefore less than six clk_ring
periods old (0.6 us). A snapshot taken on the clk_core edge on which a count
changes holds the count from before that edge.

In revision r133m, ``waited`` is set in the clk_core cycle of a slot
boundary at which the pair would change by the rules of section 2.3 but for
the result FIFO's room. Both fits of the current pair have ended or are
known to end, the boundary does not end an A slot that read bins, the next
bank set is complete and the next pair's A start values are loaded, and the
FIFO lacks room for the current pair's results not yet written. The bit
therefore sets at the first boundary at which a pair start is held for room.
It then stays set until ``rst_n``, through the clk_core reset, together with
the counts. It is read in the same snapshot as the counts, so one read gives
the counts and the bit of one instant, and a hold that began in the last six
clk_ring periods before a load may not show yet. A boundary at which the
pair could not change for another reason does not set it, even with the FIFO
full. With ``warm_enable`` set, the next pair's A start values wait for the
current pair's A result to be written to the result FIFO (section 2.4), so
a hold for room while that result waits keeps the start values from loading,
and the bit is not set. Bit 35 is not taken from
the snapshot. It is loaded as 1 into the shift register at every ring load,
so it reads 1 from the first load after reset. Scan shift changes
``waited`` like every register, so the chip is reset after a scan test
(section 6.3).

8. Ports and pads
=================

8.1 Ports
---------

The ports of ``bsf_chip`` are listed below. Interface ports are
system-synchronous to ``clk_if``, and ring ports to ``clk_ring``.

================  =====  =====  ==========================================
Port              Dir    Bits   Function
================  =====  =====  ==========================================
clk_core          in     1      Core clock
clk_if            in     1      Interface clock
clk_ring          in     1      Ring clock
rst_n             in     1      Reset, active low, asynchronous
spec_data         in     16     Spectrum bin
spec_valid        in     1      Bin valid
spec_last         in     1      Bin 255 of a spectrum
spec_ready        out    1      Chip accepts a bin
res_data          out    16     Result word
res_valid         out    1      Result word valid
res_last          out    1      Last word of a position's result
res_ready         in     1      Host accepts a result word
ring_din          in     1      Ring serial input
ring_load         in     1      Ring load strobe
ring_dout         out    1      Ring serial output
test_mode         in     1      Test mode
scan_en           in     1      Scan shift enable
scan_in           in     4      Scan chain inputs
scan_out          out    4      Scan chain outputs
================  =====  =====  ==========================================

A bin transfers on a rising edge of ``clk_if`` at which ``spec_valid`` and
``spec_ready`` are both high. A result word transfers on a rising edge at
which ``res_valid`` and ``res_ready`` are both high. A position's result is
five words in this order: center, width, peak, offset and the status word of
section 4.6, with ``res_last`` on the fifth. Results leave in the order in
which the spectra arrived.

8.2 Pad ring
------------

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. The pad order,
counter-clockwise from the southwest corner, is given below. The I/O supply
pair on the east side sits among the eighteen result outputs, and the south
pair next to the clock pads, to keep switching current from the outputs away
from the clock inputs.

======  ==================  ===================================================================
Side    Order               Pads
======  ==================  ===================================================================
South   west to east        clk_core, clk_if, clk_ring, IOVDD, IOVSS, rst_n, test_mode, scan_en,
                            scan_in[0..3], VDD, VSS, scan_out[0..3], ring_din, ring_load,
                            ring_dout (21)
East    south to north      res_data[0..7], IOVDD, IOVSS, VDD, VSS, res_data[8..15], res_valid,
                            res_last, res_ready (23)
North   east to west        VDD, VSS, IOVDD, IOVSS (4, spread with fillers)
West    north to south      spec_ready, spec_last, spec_valid, spec_data[15..8], VDD, VSS,
                            spec_data[7..0] (21)
======  ==================  ===================================================================

The predecessor part's package pin list is not available to the project, so
this order is the project's own. It must be checked against that pin list
before tape-out.

9. Throughput
=============

A sustained workload in which every fit runs nine passes measures the core
cycles per position. The limit is ``cycles_per_position * LANES / 2`` at most
4,608, which allows 9,216 cycles per position with one lane. The testbench
prints ``FIGURE cycles_per_position N`` and ``FIGURE lanes N``.

10. Floorplan
=============

10.1 Sizes
----------

The core is square and holds standard cells and macros at 54% utilization.
The figures below come from the floorplan of run placed_3 (``make
floorplan``, report ``floorplan.rpt``).

===================================  ======  ================  ============
Item                                 Count   Size (um)         Area (mm2)
===================================  ======  ================  ============
RM_IHPSG13_1P_256x16_c2_bm_bist      4       236.80 x 118.78   0.113
RM_IHPSG13_1P_256x64_c2_bm_bist      8       784.48 x 118.78   0.745
Standard cells after the scan swap                             0.868
Allowance for ties, tree and repair  20%                       0.174
Total                                                          1.899
===================================  ======  ================  ============

The allowance adds the tie cells that every register without a reset and
every tied macro pin needs (6.9%), fanout repair (5.0%), the clock trees
(2.2%), hold repair (2.0%) and setup repair (3.0%), rounded up. At 54% the
core needs 3.52 mm2. The side is a whole number of 30.24 um steps (the least
common multiple of the 0.48 um site and the 3.78 um row), so 62 steps give
1,874.88 um and a planned utilization of 54.0%. The floorplan script takes
the cell area from the netlist, so the side follows the RTL.

The die adds, on every side, 60 um for the core ring, 180 um of pad and
140 um for the bond pad and the seal ring, which gives 2,634.88 um, rounded
up to 2,635 um for the 1 um pad sites. The longest side needs only 2,528 um
for its 23 pads, so the core sets the die.

10.2 Regions
------------

The floorplan follows the data flow from the west pads to the east pads.

========================================  =============================================================
Region (core coordinates, side S)         Content
========================================  =============================================================
East column, x above S - 790, y above     Eight state banks in four facing pairs, the lower bank of a
about 320                                 pair mirrored (MX) so that both pin edges face a 90 um channel
                                          that opens west and holds the pair's select and capture
                                          registers
West edge                                 Spectrum banks in two facing pairs, lane 0's in the southwest
                                          and lane 1's in the northwest, channels opening east, and the
                                          loader between them next to the west pads
West half                                 Lane 0 south, lane 1 north, each beside its banks
Center, against the state column          Solver and iteration control
Northeast, above the state column         Result port, next to the north half of the east pads
South center                              Configuration ring and reset synchronizers
========================================  =============================================================

Four facing pairs of 2 x 118.78 um banks and a 90 um channel stack to
1,310 um, so the column fits above y = 320 um in the 1,874.88 um core. Rows
under 14 um beside a macro are blocked, and placement blockages keep other
logic out of the channels and their mouths.

10.3 Power
----------

The core ring and grid are on TopMetal1 (vertical straps) and TopMetal2
(horizontal straps), and Metal1 follows the rows. Metal5 straps over each SRAM
join its Metal4 supply pins to TopMetal1. Signals are routed on Metal2 to
Metal5. TopMetal2 lines wider than 5 um keep 5 um apart where they run side
by side for over 50 um, rings included. The static drop is held to 2.85% per
rail in the base, because the grid is kept unchanged for r133 and r133b,
which run at 133 MHz with a limit of 3%, and r133 draws about 4% more current
than the base.

10.4 Spare cells
----------------

Revision r133s (section 11.5) adds spare cells, so that a fix found after
its base layers are made can be built in metal and via layers alone. The
spares are clusters on a uniform 10 x 10 grid over the core, at a pitch of
187.5 um, aimed at no unit. A grid point that falls on a macro, its 14 um
halo or a bank channel is dropped, unless the free edge of that keep-out lies
within a quarter pitch, where the point moves to it. Of the 100 points, 70
hold a cluster (one of them moved by 3 um beside the corner of spectrum bank
0). Every site outside the channels then lies within 141 um of a cluster's
point. The channels get no spares, since they hold only their pairs' own
cells, so a change in a channel takes a cluster at its mouth and a buf_4.

The cluster content follows what a functional change on this block uses. The
r133b change needed scan flip-flops with reset, two-input gates, muxes and
XORs, and buf_4 for nets over 150 um. A new register on an early leaf can
break hold into its chain neighbour, since fast hold slack is 0.043 ns in
r133b, so a delay cell is added. Diodes are added because a metal-only change
cannot add them, and a long new net may need one. The cluster is given in
the table below.

=====================  =====  ==========  ====================================================
Cell                   Count  Area (um2)  Use
=====================  =====  ==========  ====================================================
sg13g2_sdfrbpq_1       1      63.50       New register, scan and reset as in the design
sg13g2_mux2_1          1      18.14       Select, or a register's hold path
sg13g2_dlygate4sd3_1   1      16.33       Hold delay, about 0.3 ns at the fast corner
sg13g2_xor2_1          1      14.52       Compare and parity
sg13g2_buf_4           1      14.52       Driver for a net over 150 um
sg13g2_a21oi_1         1       9.07       Set and hold term of a sticky bit
sg13g2_nand2_1         2      14.52       Two-input logic
sg13g2_nor2_1          2      14.52       Two-input logic
sg13g2_inv_1           2      10.88       Polarity
sg13g2_antennanp       2      10.88       Antenna diode for a new net
sg13g2_tielo           4      29.04       Ties of the cluster's 27 inputs
sg13g2_tiehi           1       7.26       Constant 1 for a changed input
Cluster                19     223.17
=====================  =====  ==========  ====================================================

Every input of a cluster, clock, reset, scan-enable and scan-in pins
included, is tied low by one of its four tie-low cells, at most eight pins to
a tie cell. The flip-flop is therefore held in reset with its clock at 0, so
the clock tree gains no sink and its insertion and skew stay those of r133b.
Outputs are left open, each at a known level (the flip-flop's Q at 0). A
diode on a tie net is reverse biased and has no effect. The 70 clusters hold
1,330 cells and 15,622 um2, 0.444% of the 3.515 mm2 core, within the budget
of half a point of utilization (17,500 um2), so r133s stays inside 54% +/- 1.
The spares are named ``spare_<column>_<row>_<n>`` after their grid point and
their place in the table above, and their tie nets
``spare_<column>_<row>_tie<n>``.

A net of a later metal-only change meets the antenna rules in one of two
ways. The detailed router changes layer near the gate, which clears most
long wires, and where that is not enough a spare diode of the nearest
cluster is connected in metal.

11. Timing
==========

11.1 Clock tree
---------------

The clk_core pad drives one root buffer (sg13g2_buf_16) at the pad, then a
trunk of buf_16 repeaters on Metal4 and Metal5 to the core center, with
double spacing at single width, then a tree with at most eight loads per
driver. Every clock net is routed on Metal4 and Metal5. SRAM clock pins are
sinks of the same tree as their capture registers. Insertion delay is at
most 3.5 ns from the pad and skew at most 0.6 ns over every clk_core sink at
every corner.

The tree is built in four steps.

1. The tree builder makes the register tree of buf_8 and buf_4 and one tree
   behind each of the 51 clock gates (49 and two copies), on placement estimates with the
   platform's clock wire figure (2.49 ohm/um). That figure came within
   0.1 ns of the extracted tree, where the Metal4 and Metal5 figures came
   0.5 ns short (runs cts_5 and closure_1). Setup repair at placement may
   clone a clock gate, and in run closure_4 it cloned the best-parameter
   gate of each slot, whose registers lie in two places about 1,500 um
   apart. Each copy then gets a tree of its own, which took the far leaves
   and their 482 ps of clock pin slew out of the tree.
2. Delay buffers (buf_2, about 0.1 ns each) go in front of every branch
   whose earliest sink lies more than 0.25 ns below the latest one, as high
   in the tree as the branch's own latest sink allows, over several passes.
3. On the routed design, with extracted parasitics, every branch buffer of
   the builder is taken to buf_16 and every leaf buffer to buf_8, which
   shortens the whole tree.
4. The delay trim of step 2 then runs once more on the extracted arrivals,
   with a window of 0.30 ns, and a branch without room for all of its early
   sinks' delay passes the rest to its own branches.

The kit's input pad takes at least 0.68 ns to fall and 0.13 ns to rise, so
every falling-edge insertion is about 0.65 ns above the rising one, and the
falling limit binds.

Both figures are measured on both clock edges from the input pin of the
clk_core pad, so the board driver that the constraints place on the port is
not counted, while the pad itself is. Delays are nominal. The 5% OCV derate
belongs to the timing checks, and applied here it would widen the skew by
about 0.3 ns of derate alone. Clock gates count as nodes of the tree, and
register and SRAM clock pins as its sinks.

11.2 Budgets
------------

The paths below bind at the slow corner (1.08 V, 125 C), with 5% OCV and
0.25 ns setup uncertainty.

=====================================  ========================================================
Path                                   Budget
=====================================  ========================================================
Spectrum bank read to capture          5.08 ns macro, 0.26 ns OCV, 0.25 ns uncertainty and
                                       0.1 ns setup leave 2.1 ns at 128 MHz and 1.8 ns at
                                       133 MHz for wire and skew
State bank read, select, capture       As above with one 2:1 multiplexer in the channel
Lane and solver register stages        About 5.5 ns of logic, so that 7.5188 ns holds with
                                       OCV, uncertainty, scan multiplexers and skew
Lane accumulator                       One 40-bit add from a register
Parameter broadcast                    Registered in iteration control and again in each lane
Interface input, 9 ns input delay      11 ns less 0.7 to 1.4 ns of input pad
Interface output, 8 ns output delay    12 ns for tree, clock-to-output, wire and a 3.4 ns pad
Ring, 40 ns each way                   60 ns of a 100 ns period
=====================================  ========================================================

The RTL is frozen for the base and r133, and the clock raise from the base
to r133 may only resize cells and add or move 2% of instances. RTL freeze
therefore needs placed setup slack of zero or better at 7.5188 ns at the
slow corner, with scan flip-flops, clock gates, OCV and uncertainty in. The
base is constrained and signed off at 7.8125 ns. Revision r133b changes the
RTL under the rules of section 11.4.

11.3 Closing repair
-------------------

The routed ECO stage repairs on parasitics extracted by the flow and then
reroutes every net that it changed, which moves some wires again. The base
therefore ends with two more repair rounds, each on the sign-off's own
extraction of the database before it, per corner, with the slow corner's
1.12 times the extracted capacitance already in it. A round fixes slew and
capacitance, then setup, then hold in both modes, with the margins below.
Only the new and resized cells are legalized, and only their nets are
rerouted. The second round catches what the first one's rerouting moved,
for example the hold of a resized driver whose new wire is shorter.

=====================  =======  ================================================
Margin                 Value    Reason
=====================  =======  ================================================
Setup                  0.05 ns  Rerouting of resized cells
Hold                   0.03 ns  Rerouting of the new delay cells
=====================  =======  ================================================

Every driver that is over a slew or capacitance limit on its extracted wire
is sized up where the kit has a stronger cell of its kind, and otherwise
gets a buf_8 at its output pin. The resizer's own design repair is not used
in these rounds, since it plans on placement estimates, which held a
nand4_1 over 400 um at 2.95 ns within the limit (run closure_3).

11.4 Functional ECO of r133b
----------------------------

Revision r133b is made by a functional ECO on the routed r133 database. The
rules below apply to it in place of the freeze of section 11.2.

* The changed RTL, bench and model are a patch applied to a copy of the
  frozen sources, which stay as they are for the base and r133. The bench
  selects the revision through its design file.
* The final netlist must be proved equivalent to the synthesis of the
  changed RTL.
* New cells are legalized into free sites, and no cell of the r133 database
  is moved or resized. Cells of r133 whose only loads were the register
  inputs that the change reconnects are removed.
* A net of r133 that takes new loads keeps its own loads and wire where it
  already had a fanout of 8 or where the new loads lie far from its driver,
  by a new buffer for the new loads.
* Only the nets that the change touches are rerouted. TopMetal1 and
  TopMetal2 are not touched.
* The buffers of the clock tree are not edited. Each new register is
  clocked from an existing leaf of its domain's tree and stitched into a
  scan chain of its domain (section 6.3).
* The timing, electrical and static IR limits are those of r133.

11.5 Spare-cell stepping r133s
------------------------------

Revision r133s is r133b with the spare cells of section 10.4 added to its
routed database. It is the stepping whose base layers are made, so any later
change to it must be built in metal and via layers from its spares and
existing nets. The rules below apply to it.

* The function, the RTL and the bench are r133b's. The final netlist must be
  proved equivalent to the synthesis of r133b's RTL.
* The spares go into free sites. Only fill that overlaps a spare is removed,
  and the gaps beside the spares are filled again. No cell of r133b is
  moved, resized or removed.
* Only the tie nets are routed. TopMetal1 and TopMetal2 are not touched.
* The spare flip-flops are left off the scan chains, which stay r133b's
  (section 6.3), and off the clock tree.
* The timing, electrical, clock and static IR limits are those of r133b,
  and the spares with their ties add at most half a point of utilization.

11.6 Metal-only ECO of r133m
----------------------------

Revision r133m is made from the routed r133s database after r133s's base
layers are fixed. The change of section 7 (status bits 34 and 35) is built
in metal and via layers alone, under the rules below.

* The changed RTL and bench are a patch over r133b's, applied to a copy,
  with their own design file. The final netlist must be proved equivalent
  to the synthesis of the changed RTL.
* No cell is added, removed, resized or moved, fill and diodes included.
  The logic is built from spares of section 10.4 and existing nets. A spare
  that is used keeps its master and place, and only its tie connections
  are replaced. Unused spares stay tied.
* New registers are spare flip-flops. Each clock pin joins an existing leaf
  net of its branch, chosen from the extracted arrivals, or the branch's
  root net where its leaves are full. Insertion stays at most 3.5 ns and
  skew at most 0.6 ns at every corner on both edges.
* A new register takes the synchronized reset of its domain and is
  stitched into a scan chain of its domain between two registers of its
  own clock, so that no lockup latch is needed (the spares hold none). The
  chain lengths of r133m are those of its own chain report (section 6.3).
* A new register of the clk_ring domain joins its own branch of the clk_ring
  tree, and its arrival is held by the sign-off's setup, hold and clock
  checks, since the insertion and skew limits are given for clk_core only.
* A new net that breaks an antenna rule is routed with a layer change near
  its gate, or takes a spare diode (section 10.4).
* Signal wires run on Metal2 to Metal5 and clock wires on the flow's clock
  layers, and TopMetal1 and TopMetal2 are not touched.
* The GDS layers below Metal1, and the fill on them, must equal r133s's.
  The changed metal and via layers are the masks of the change.
* The timing, electrical, clock and static IR limits are those of r133s.

11.7 Metal-only ECO of r133c
----------------------------

Revision r133c is made from the routed r133m database under the rules of
section 11.6, so it shares r133s's base layers with r133m and differs from
r133s in metal and via layers only. Its RTL is r133m's with one more patch,
which has the next pair's A start values prepared again when
``start_width`` or ``warm_enable`` differs from the value that they were
prepared with, and holds the pair change until they match (section 2.3).

The patch only narrows the term ``a_ready`` to ``a_ready && !a_stale`` in
the pair change, in the waiting flag and in a_ready's own next state, where
``a_stale`` compares the prepared values with the configuration. The mend is
therefore built on r133m's netlist as that comparison and one AND gate, and
the gate inputs that read a_ready for those terms move to the new net.
eco/r133c/mend.py
picks those inputs as the one choice under which every register input and
output port simulates equal to the synthesis of r133c's RTL. Two of them,
the heads of the pair change's gate chains _57622_ to _57665_ and _57703_,
keep a_ready, and the chains' outputs are gated with the comparison
instead, so that the comparison runs beside those gates. The sign-off's
equivalence check proves the final netlist against that RTL, and
eco/r133c/place.py chooses the spares and the spare buffers of the long
nets for timing at the slow corner.
Its sign-off configuration is signoff/bsf_chip_133c.toml, and its design
file design_133c.json.


12. Two-lane derivative
=======================

The derivative ``bsf_chip_l2`` is revision r133c built with two lanes
(``LANES = 2`` in ``bsf_pkg``). It reaches the statement of work's rate of
4,608 core cycles per position, 70.96 ms for a profile of 2,048 positions at
7.5188 ns, where the 133 MHz one-lane revisions take 9,216 cycles and
142 ms. It keeps
the package, the pinout and the twelve SRAMs of the one-lane part, and it is a
new set of masks made by the flow from RTL at 7.5188 ns, not an ECO. Its
sign-off configuration is signoff/bsf_chip_l2.toml with the limits of
signoff/bsf_chip_l2.limits.toml, for the top ``bsf_chip`` in modes ``func``
and ``shift`` at the corners, clocks and port budgets of the one-lane part.
The one-lane revisions base to r133m stay as released in 1.2.

12.1 Function
-------------

The function is r133c's: the fifth result word ``{4'h0, passes, status}``,
status bits 33:26 (``failed``), 34 (``waited``) and 35 (the revision mark,
1). Lane 0 evaluates bins 0 to 127 and lane 1 bins 128 to 255 (section 2.1),
and the solver adds the two lanes' 40-bit sums (section 3.3) into the 41-bit
sums of section 4.1, which one lane forms alone. The addition is exact, and the peak
search does not depend on the lane count, so the result words equal r133c's
for the same spectra, reset history and configuration at each pair start.
Only the times at which they are offered differ. The configuration is
sampled at each pair start, and pairs start at other times on the two parts,
so a ring load during a profile can apply from another pair on each.

The status image is r133c's bit for bit, bit 35 included, so a status read
does not tell the derivative from r133c, and the package marking does. The
counts and bit 34 follow the derivative's own timing. A host that holds
``res_ready`` low for a fixed time can see bit 34 set on the derivative where
r133c leaves it clear, since the same hold spans twice as many pairs. The
bound on the hold under which bit 34 stays clear is given in section 7 of
*Brillouin Spectrum Fitter: Interface Guide*.

12.2 Schedule
-------------

With two lanes ``PASS`` is 512 cycles and the window of section 2.3 is
``PASS + 4`` = 516 cycles, against 1,028 with one lane. A pair of nine-pass
fits takes 9,216 cycles (69.29 us). The solver's work in the window has a
fixed length, and only the decision changes it. The longest case is an
accepted candidate, whose 13 sums are stored as the slot's best sums before
the solve. Its phases, counted from the position's last bin read (cycle 0),
are given in the table below.

===============================  ======  ======  ==================================================
Phase                            Ends    Cycles  Set by
===============================  ======  ======  ==================================================
Last bins through the lane       44      44      Read, sideband and bin registers (3), wait for lane
                                                 phase 0 (3), hold load after the lane's 10 stages
                                                 and ``hold_valid`` (38)
Reduction of ``rr``              48      4       ``red_start``, hold select, ``sse_valid``
Decision                         51      3       ``dec_diff``, ``dec_go``, ``cmd_valid``
Store of the accepted sums       69      18      13 hold reads and their conversion in
                                                 ``solver_fma``
Damped solve                     284     215     43 program words with fixed gaps (205), the last
                                                 multiply-add (7), start and ``done`` (3)
Step and candidate               285     1       ``sol_load``, clamp into the candidate
Width reciprocal                 302     17      ``width_divider``
Broadcast                        303     1       ``par_*`` and ``par_we``
===============================  ======  ======  ==================================================

The lanes take the new parameters at the end of cycle 303, and iteration
control tests the candidate at the slot boundary in cycle 515, so 212 cycles
of the window remain. A rejected candidate is broadcast in cycle 285. The
count does not depend on ``LANES``. It was derived from the RTL and then
measured in an RTL simulation of the chip testbench's twelve runs, in which
every broadcast after an accepted candidate came in cycle 303 and every one
after a rejected candidate in cycle 285, on both parts. The RTL's assertions
that no pass is held and that every window is ``PASS + 4`` cycles long run in
every chip bench run, at 7.8125 ns and at 7.5188 ns.

12.3 Sources
------------

The derivative's sources are r133c's, that is the base RTL with the r133b,
r133m and r133c patches, and one more patch, l2/rtl.patch, which make applies
to a copy (``make l2-source``, design file design_l2.json). The patch sets
``LANES = 2`` and nothing else, since the placed timing of section 12.4 met
the gate without an RTL change. The derivative's RTL was frozen with the patch
of commit ad79872 from its first whole sign-off (run l2_signoff_1), and a
later change needs a reason from a report, a review or a failing test. The
r133c patch is such a change, for the failing port runs load_width_mid_pair
and load_warm_mid_pair (section 1.1). rtl/ and every file that a released
revision of 1.2 reads stay as they are, and ``make check-release-sources``
holds them to release 1.2 by hash. The flow is flow_l2/, a copy of flow/ in which the
settings, the floorplan, the grid, the placement and the clock tree differ
(sections 12.4 to 12.7), and the own checks that need the derivative's
settings are in l2/.

The chip testbench, its cases and the model are those of r133m, unchanged,
and run on the derivative's RTL in all twelve runs. The port runs of
*Brillouin Spectrum Fitter: Chip Verification* section 7.3 run on r133c's
RTL and on the derivative's.

12.4 Size and outline
---------------------

The first synthesis at two lanes (run l2_synth_1) gives 75,535 cells and
1.10 mm2 of standard cells, with 10,695 flip-flops and 61 clock gates. The
units are given in the table below, from the synthesis that keeps them.

===================  ======  =======  =====  ==========
Unit                 Cells   Flops    Gates  Area (mm2)
===================  ======  =======  =====  ==========
Lane 0               24,285  2,761    12     0.331
Lane 1               24,229  2,761    12     0.331
Solver               17,832  2,543    20     0.252
Iteration control    6,843   1,167    11     0.106
Loader               3,286   589      0      0.051
Result port          1,609   330      0      0.027
Ring                 539     212      2      0.013
Rest of the core     783     337      4      0.023
===================  ======  =======  =====  ==========

The floorplan sizes the core as in section 10.1 (run l2_floorplan_1). With
the scan twins the standard cells take 1.257 mm2, the 20% allowance and the
macros give 2.366 mm2. At 54% the side is 69.2 core steps, rounded to the
nearest step, so 69 steps give a core of 2,086.56 um and a planned
utilization of 54.35%. The die adds 380 um on every side and is
2,847 um square (8,105,409 um2). Its longest side needs only 2,528 um for 23
pads, so the core sets the die. The die area of 8,110,000 um2 at most was a
goal of the derivative's sign-off configuration from its first whole
sign-off and is now a goal of its limits. The synthesis's 75,535
cells are above the limits' 64,000 and within the sign-off's bar of 1.5
times that, 96,000.

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
the 0.25 ns uncertainty in, must come within 5% of 7.5188 ns, a worst setup
slack of at least -0.376 ns in ``func``, and meet ``shift``, before the RTL is
frozen. The placed database of run l2_place_1 reads +0.131 ns in ``func``
and +17.18 ns in ``shift``.

12.5 Floorplan
--------------

The floorplan follows the data flow as in section 10.2, drawn for two
lanes. The regions and the reason for each are given in the table below.

=================================  ==============================================  ==============================================
Region (core coordinates)          Content                                         Reason
=================================  ==============================================  ==============================================
East column, x from 1,301.76 um,   Eight state banks in four facing pairs with     The banks are the widest macros and are read
y from 320 um                      90 um channels opening west, as in section      only by iteration control, which sits at the
                                   10.2                                            centre against them
West edge, 300 um from the south   Lane 0's spectrum pair (banks 0 and 1)          Next to the west pads, with lane 0 settling
edge                                                                               east of it
West edge, 300 um from the north   Lane 1's spectrum pair (banks 2 and 3)          The same for lane 1, so that both lanes' paths
edge                                                                               to the solver are alike
West edge between the pairs        Loader                                          Spectrum input pads and both pairs' write ports
West half, south and north         Lane 0 south, lane 1 north                      Each lane reads only its own pair
Centre, against the state column   Solver and iteration control                    Equal distance from both lanes and the banks
South and southeast                Configuration ring, reset synchronizers,        South pads and the clock pads' corner
                                   solver pipelines
=================================  ==============================================  ==============================================

The lanes, the solver and control are not fenced. Global placement puts
them where the table says from the macros and pads alone (run l2_place_1,
doc/images/l2_units.png). The result port settles in the northeast above
the state column, next to the north half of the east pads, as on the
one-lane part. Rows under 14 um beside a macro are blocked, each state
channel is an exclusive fence with a soft blockage over its mouth, and
after the first legalization every select gate and capture flop of a
channel goes back to the x of its bank pin, which cured the overflow of the
first global route in state pair 2's channel (run l2_route_1).

12.6 Power grid
---------------

The derivative draws about 1.4 times r133m's current through the same
supply pads. The one-lane grid's drop follows total current, not core size,
for an edge-fed grid (r133's 4% more current took 2.337% to 2.425%), so
r133m's own check of 2.433% on VDD would become about 3.4%. The grid is made
1.33 times denser by taking the strap pitch from 120 um to 90 um on both
TopMetal layers, which gives about 2.55%, and the core ring from 15 um to
20 um and the pad straps from 20 um to 30 um, which shorten the feed from
the pads. The TopMetal2 straps are 10 um wide at 45 um centres, 35 um apart,
and the rings keep 5 um between their lines, so every wide TopMetal2 line
keeps the 5 um of section 10.3. The static drop is at most 3% per rail by
the own check at the workload.

12.7 Clock tree
---------------

The tree is built as in section 11.1, with three changes that the budget
below called for. The falling insertion binds: the kit's input pad falls
0.78 ns after its input, against 0.14 ns for the rising edge, and the limit
is 3.5 ns.

The budget was taken from r133m's extracted tree, stage by stage from the
pad to the farthest SRAM clock pin (state bank 7), with
scripts/clock_stages.tcl at the slow corner and nominal delays. The trunk's
wire costs only 30 ps/mm at single width and double spacing, so the larger
core adds little there. The delay buffers of the balance, however, make up
0.86 ns of bank 7's 3.368 ns and 1.21 ns of the latest register's 3.484 ns,
and without them the slowest path of r133m's tree is 2.926 ns. The
insertion is therefore set by the slowest branch that the balance follows,
not by the distance to the far banks. Scaled to the derivative's core the
same tree gives about 3.53 ns at its latest register, over the limit.

The slowest branches of the derivative's first tree were those of clock
gates whose registers spread over up to 2.6 mm of half perimeter, the
state-bank write data along the whole column first. The changes are:

* Every clock gate whose registers spread over more than 500 um of half
  perimeter is copied, and its registers are split between the copies by
  halving the longer side of their box (56 gates, 270 copies). A copy has
  the gate's own enable and test inputs.
* The builder's buffers are sized before the balance, not on the routed
  tree: every buffer that drives tree cells, clock gates included, becomes
  a buf_16 and every leaf a buf_8.
* Every balance pass aims at the latest sink of the first pass, since each
  pass's own latest crept up by 0.17 ns over eight passes as the delay
  buffers loaded the nets that they split.

On the first placement these took the estimated falling insertion from
4.004 ns to 3.721 ns (run l2_clock_1). The placement estimate reads the
trunk about 0.4 ns slower than its extraction, and the routed database's
extraction gives 2.748 ns rising and 3.387 ns falling at the slow corner,
0.113 ns under the limit, with a skew of 0.654 and 0.663 ns before the
routed stage's trim (run l2_route_1). Skew must be at most 0.6 ns at every
corner on both edges.

The routed stage then delays early branches on the extracted arrivals. It
must count each trim buffer (a buf_2 at its load pin) at its extracted
delay, 0.14 ns at slow. At the tree stage's step of 0.10 ns the trim's 49
buffers (0.096 to 0.244 ns, mean 0.138) overshot on lane 0's branch, and
the final database of run l2_close_1 reads 0.686 and 0.755 ns of skew and
3.551 ns of falling insertion at slow, while typical and fast meet.

12.8 Scan and spares
--------------------

The chains are stitched as in section 6.3: three chains of clk_core
registers of 3,410, 3,410 and 3,408 flops and chain 3 of 467 clk_if and
clk_ring flops behind its lockup latch. A load takes 3,410 shifts, 136.4 us
at 40 ns.

Spare clusters follow section 10.4, on a grid of 11 x 11 points at a pitch
of 189.7 um, which keeps the one-lane part's pitch on the larger core. They
go into the free sites of the legal placement before the clock tree
(l2/spares.py). Ninety-one points hold a cluster, 1,729 cells and
20,309 um2, 0.466% of the core, within the budget of half a point
(21,700 um2). Every site outside the channels lies within 155 um of a
cluster's point.

12.9 Goals
----------

The derivative's limits add three goals: the bench's ``FIGURE lanes`` is 2,
its cycles per position in the sustained workload are at most 4,608, and a
profile of 2,048 positions takes ``cycles * 2048 * 7.5188 ns`` of at most
71.0 ms. The chip testbench on the derivative's RTL prints 4,608 cycles per
position and 2 lanes, which gives 70.96 ms.
