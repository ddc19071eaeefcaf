==============================================
Brillouin Spectrum Fitter: Chip Verification
==============================================

Sections 1 to 4 record the verification of the frozen RTL, which the base
and r133 (release 1.0) share. Section 6 records revision r133b (release 1.1),
and section 5 gives the misses and limits of all three revisions. Section 7
records r133s and r133m (release 1.2) with the port bench and the proofs,
and r133c, and section 8 the two-lane derivative.

1. Testbench
============

1.1 Structure
-------------

The chip testbench ``bsf_tb`` holds one ``bsf_chip`` as ``dut`` and drives it
from the board side only. It never reaches inside the design. Each run reads
a script, ``tests/cases/NAME.hex``, which ``tests/gen_cases.py`` writes while
it runs the bit-exact reference model on the same stream. A script holds the
host's actions (resets, ring accesses, spectra, waits and host modes), the
expected result words in order, the spectra and a watchdog time taken from
the script's own time budget. A run ends with ``BENCH PASS`` only if no check
failed. The generator also checks that every scenario does what its step
claims (for example that a fit of the model accepts a step and rejects the
next, or that a warm start is taken), and stops with an error otherwise.

The parts of the testbench are listed below.

======================  ======================================================================
Part                    Function
======================  ======================================================================
Clocks                  clk_core (7.8125 ns, or ``+core_period_ns``), clk_if (20 ns) and
                        clk_ring (100 ns) on absolute edge times with unrelated start phases.
                        In shift mode all three are stopped and then pulsed at 40 ns
Reset driver            ``rst_n`` pulses of a given length, moved off clock edges by tens of
                        picoseconds. Armed resets fire a set time after an accepted beat, a
                        ring access or the predicted first word of a result. The front end
                        either drops its stream at the reset or goes on with the next bin
Spectrum host           Offers beats in order, steady or with random gaps, and holds a beat
                        until it is taken
Result host             ``res_ready`` high, random or held low, and compares every word taken
                        with the expected queue
Ring host and model     Shifts words in bit 47 first, loads, double loads and shifts the status
                        image out. A model of the 48-bit shift register checks ``ring_dout`` on
                        every edge at which its value is known
Throughput              Core cycles between result completions of the steady state, printed as
                        ``FIGURE cycles_per_position`` and ``FIGURE lanes``
======================  ======================================================================

1.2 Checks
----------

The checks made in every run are given below. Rules that the interface guide
does not state in these words are marked as derived, with their source.

=========================================  ==============================================================
Check                                      Rule and source
=========================================  ==============================================================
Result words                               Every word, ``res_last`` included, equals the model's, in order,
                                           and none is missing or extra (specification 8.1)
Status image                               All 48 bits after each status read (specification 7)
``ring_dout``                              Low while the ring domain is in reset, then bit 47 of the ring
Reset outputs                              ``spec_ready`` and ``res_valid`` low, ``res_data`` and ``res_last``
                                           zero while clk_if is in reset (interface guide 6)
``spec_ready`` after the core reset        Low until clk_core has left reset (specification 6.2)
``spec_ready`` first edge                  Not high before the fifth clk_if edge after ``rst_n`` rises.
                                           Derived: the domain leaves reset on edge 2, the core's state
                                           passes two synchronizer stages, and ``spec_ready`` is a register
                                           (specification 6.2, interface guide 2.1)
Word held until taken                      While ``res_valid`` is high and the word is not taken, the word
                                           and ``res_valid`` hold (interface guide 3)
Idle result outputs                        ``res_data`` and ``res_last`` hold while ``res_valid`` is low.
                                           Not stated in the interface guide, which should state it
``scan_out``                               Zero in mode ``func`` (interface guide 6)
Pair time                                  In the workload runs each pair completion interval is
                                           ``18 * PASS`` core cycles within 3 cycles of result sampling
                                           (specification 2.3). This is the bench's check that the
                                           schedule never waits for the solver
Throughput limit                           ``cycles_per_position * LANES / 2`` at most 4,608
                                           (specification 9)
RTL assertions                             The accumulator bound in the lane and the FIFO pointer rules,
                                           built with ``--assert``
Watchdog                                   From the script's time budget, 1.5 times plus 100 us
=========================================  ==============================================================

``make -C tb bench-bad`` shows that the checks fail on changed expectations:
one expected result word changed in a copy of the ``alternate`` script, a pair
time of 19 passes in place of 18 (``+bad_expect=pair``), ``scan_out`` expected
high (``+bad_expect=scan``), and every word taken counted as not taken
(``+bad_expect=hold``). Each of the four runs must end with ``BENCH FAIL`` and
the expected message for the target to pass. The reset-output, first-edge,
idle-output, burst, ring and status checks were seen to fail on mutants
(section 4.2). The check that ``spec_ready`` stays low until clk_core has left
reset has not been seen to fail.

1.3 Use
-------

The commands are given below. ``BUILD`` selects the build folder
(default ``build/bench``).

=============================================  ======================================================
Command                                        Action
=============================================  ======================================================
``make -C tb build THREADS=4``                 Verilator build of the RTL, the kit models and the bench
``make -C tb bench``                           Every run of design.json, with a summary
``make -C tb bench-random SEED=7``             The same runs from random register and memory contents
``make -C tb bench-bad``                       The four negative runs of section 1.2
``make -C tb cases``                           Regenerates tests/cases from the model
``make -C tb check-cases``                     Regenerates into the build folder and compares
``python3 tests/gen_cases.py --sums``          Also prints the sum bits that the runs reach
=============================================  ======================================================

2. Runs
=======

The twelve runs of design.json are listed below, with the wall time of each
at LANES = 1 from ``make -C tb bench`` (16.90 s together).

=================  ===========================================================================  ======
Run                Content                                                                      s
=================  ===========================================================================  ======
workload           Eight pairs back to back, every fit at nine passes (conv_shift 0). Figures   1.10
                   cycles_per_position and lanes, and the pair time
alternate          R1: a narrow, tall spectrum and a broad, low one alternating over three      0.60
                   profiles of two. R2: a pair whose fits both accept a step and then reject
                   the next, bit-exact
extremes           R3: converged fits near bin 0 stored, then all-dark (0), saturated (65535)   1.37
                   and noisy dark spectra fitted from those far warm starts, twice. S6: four
                   noiseless Lorentzians of known center, width, peak and offset from start
                   widths 16,000 and 1,024, each required to converge near its known values
                   after accepting candidates with negative gradient sums. Fields beyond their
                   limits: pass limits 15 and 0, lambda_start 15 and -16, start width 100
warm               R4: warm start enabled at reset (state cleared, no warm start), warm reuse   0.66
                   in the second profile except after a failed fit, and no warm start after
                   300 cycles of shift mode and a reset
backpressure       R6: res_ready low while four pairs arrive, then three results back to back.  0.70
                   Random res_ready with input gaps at every pair change. res_ready dropped
                   after an A result with every fit at its limit, then at least four results
                   back to back
reset_traffic      rst_n in mid-input and in mid-output with beats, res_ready and a ring        0.35
                   access offered from the first cycle after each domain's reset
reset_minimum      400 ns resets from the start state, pairs of 400 ns resets 3.3, 27.1, 61.7   0.34
                   and 233.9 ns apart, and one while idle, each followed by a profile
reset_sweep        400 ns resets at 9 offsets across the crossing of beat 120, 9 offsets        1.65
                   around the first word of a result and 12 offsets from 230 ns before to
                   357 ns after a ring load, each followed by a profile
ring               Read back, chained status reads, a load during a running profile, a second   0.85
                   load while the transfer is pending (busy), profile length changed
                   in mid-profile
profiles           S1 and P1: profiles of one and two positions with warm start, odd profile    1.71
                   of three. S2: a stream that resumes at bin 180 after a reset, and a reset
                   after bin 99 while the front end goes on with bin 100, followed by a
                   backed-up stream. Missing and early ``spec_last``, runts and drop counter
                   saturation. Runts of 3, 4, 13 and 14 beats after a reset, each followed
                   by six spectra, so that the spectrum FIFO fills while its read pointer
                   stands at 4, 5, 14 and 15
long_profile       S1: an odd profile of 769 positions over state banks 0 to 3, with            6.53
                   converging fits at the start of each bank and one-pass fits between, the
                   last position alone in slot A, then the next profile's positions 0 to 3 as
                   new pairs with warm starts from bank 0
fast_clock         The workload at clk_core 7.5188 ns                                           1.05
=================  ===========================================================================  ======

3. Coverage of the review and the specification
================================================

3.1 Review findings
-------------------

The findings of *Design Review of the Fitter's Plan* that name a bench run are
mapped below. Every run named passes.

====  =====================================================  ===================================
ID    Test asked for                                          Run
====  =====================================================  ===================================
R1    Two alternating, very different spectra                alternate
R2    Accepted step followed by a rejected one, bit-exact    alternate
R3    Dark and saturated spectra                             extremes
R4    Warm start after reset, after a failed fit, after      warm
      shift mode and reset
R6    res_ready low over three pairs, input gaps at pair     backpressure
      changes
R9    Workload prints both figures                           workload, fast_clock
S1    Odd profile length and a profile of one position       profiles, long_profile
S2    Stream resuming mid-spectrum after reset               profiles
S6    Fits against known Lorentzians                         extremes
P1    Profile of two positions with warm start               profiles
P2    Access in the first cycle after each domain's reset    reset_traffic, reset_minimum
P3    Convergence with B ending at an earlier pass than A    extremes, profiles
====  =====================================================  ===================================

3.2 Other items
---------------

The further items that the bench must hold are listed below with their runs.

===================================================================  =======================  ======
Item                                                                 Run                      Status
===================================================================  =======================  ======
Sustained workload, cycles_per_position and lanes                    workload, fast_clock     pass
Window for the solver met at both clock periods                      workload, fast_clock     pass
rst_n in mid-traffic, access in the first cycle after it             reset_traffic            pass
400 ns resets alone and back to back from the start state            reset_minimum            pass
400 ns resets in each cycle of a beat, result and ring transfer      reset_sweep              pass
Ring load during a running profile                                   ring                     pass
Odd profile returns every result, next position 0 starts a pair      profiles, long_profile   pass
Reset in mid-spectrum, front end goes on with bin 100, realigned     profiles                 pass
at ``spec_last`` with no rotated spectrum fitted
Spectrum FIFO filled behind two busy bank sets with its read         profiles                 pass
pointer at 4, 5, 14 and 15, no beat lost or overwritten
Negative sums do not reject valid candidates (known Lorentzians)     extremes                 pass
State banks above bank 0: cleared after reset, addressed by          long_profile             pass
position (banks 1 to 3)
===================================================================  =======================  ======

4. Results
==========

4.1 Runs made
-------------

The figures below come from these runs, made on the working tree of
2026-12-24 at commit a743202 (RTL as committed there, the generator and the
profiles script of this revision not yet committed) with LANES = 1.

===========================================================================================================  =============================
Command                                                                                                      Verdict
===========================================================================================================  =============================
``signoff run signoff/bsf_chip.toml --only lock,design,bench,mutants -j 4 --out build/verif2/mut``            PARTIAL, the four checks pass
``signoff run signoff/bsf_chip.toml --only coverage -j 4 --out build/verif2/cov``                            PARTIAL, coverage passes
``make -C tb bench``                                                                                         12 of 12 runs pass
``make -C tb bench-bad``                                                                                     The four negative runs fail
``make -C tb check-cases``                                                                                   No difference
===========================================================================================================  =============================

``make -C tb bench-random SEED=7`` was not run on this revision.

The figures are given below.

===========================  ==============  ===========  ===================
Figure                       Value           Bar          Run
===========================  ==============  ===========  ===================
bench_cycles_per_position    9,216           9,216 max    workload
bench_lanes                  1
rtl_simulation_s             17.9            40 max       bench
mutants caught, overall      27 of 30        26           mutants
mutants caught, control      18 of 20        14           mutants
lines covered                99.67 %         90 %         coverage
branches covered             99.37 %         90 %         coverage
===========================  ==============  ===========  ===================

4.2 Mutants
-----------

A draw on the RTL before commit 3dc81de left four survivors. Two of them are
in the spectrum FIFO, whose write side computes its fill level from the read
pointer passed through a ``sync_cell`` per Gray bit. A fill level that is too
low lets ``spec_ready`` stay high when the FIFO is full, and the extra beats
overwrite words not yet read. This shows at the ports only when the loader
stops reading with the FIFO full, and only for some values of the read
pointer. The loader stops with the first word of the waiting spectrum in its
word register, so the pointer then stands at one more than the number of
beats received before that spectrum since the last reset. The profiles run sets it with a runt after a reset and
fills the FIFO behind two busy bank sets. The fifth spectrum, which waits, has
its highest bin at 17, so that a bin 17, 18 or 19 written over bin 1, 2 or 3
moves the peak search to bin 1. The generator checks that such a spectrum
gives a different fit.

The survivors are given below with the test that answers each. The numbers
are those of that draw, and the last column gives the mutant's number and
verdict in the final draw.

==========  ==================================================  ==========================================  =================
Mutant      Behaviour changed                                   Test added                                  Final draw
==========  ==================================================  ==========================================  =================
9           Bit 3 of the decoded read pointer is zero, so the   profiles, runts of 13 and 14 beats: the     8, caught
            fill level is overstated by up to 15. When the      pointer stops at 14 and 15, the level
            pointer stops at 14 or 15 with a few words in the   wraps, the FIFO overruns and a spectrum is
            FIFO, the level exceeds 16 and wraps                dropped
14          Read pointer Gray bit 1 is zero at the write side,  profiles, runts of 3 and 4 beats: the       14, caught
            so the room is overstated by 3 or 1 when the        pointer stops at 4 and 5, and bins 17 to
            pointer stops at 4 or 5 mod 8                       19 overwrite bins 1 to 3
24          Lane hold register, sum ``po`` bit 26 stuck at 0    none possible (below)                       23, survives
95          Empty-B flag of bank set 1 cleared when a slot-A    none possible (below)                       95, proved
            spectrum that does not end its profile is stored                                                equivalent
==========  ==================================================  ==========================================  =================

Mutant 24 changes no value. The ``po`` term is ``L`` (at most 65,535) and a
pass adds at most 256 of them, so the sum stays below ``2**24`` and bits 24 to
39 of its register are always zero. The proof step did not decide it within
its time.

Mutant 95 acts on the flag's hold path only. The flag is loaded when slot B of
its set is stored or when slot A ends the profile, and the mutant clears it
when slot A is stored in any other case. Slot B then follows in the same set
and loads the flag with zero before the set is reported full, and iteration
control reads the flag only at a pair change into a full set, so no output
changes. The odd profiles of the profiles run (set 1) and of long_profile
(set 0) check the empty-B pair itself.

Mutants 9 and 14 were built into copies of the FIFO outside the repository
and the profiles run was seen to fail on each before the signoff run (a
spectrum dropped for mutant 9, result 4 wrong for mutant 14).

Earlier draws, on the RTL before commit fe1d257, left the survivors below,
with the tests added for them. Their numbers in the final draw are given where
the same mutant is drawn.

===========  ==================================================  ==========================================  ============
Mutant       Behaviour changed                                   Test added                                  Final draw
===========  ==================================================  ==========================================  ============
6            State bank 3 enabled when not selected: it misses   long_profile, position 768 read against     5, caught
             the clear and copies every other bank's writes      a cleared word
18           clk_if domain released at the ``rst_n`` edge        ``spec_ready`` first-edge check             18, caught
             instead of the second clk_if edge
96           ``res_data`` reloaded from an empty FIFO while      idle result output check                    97, caught
             ``res_valid`` is low
98           Pair change needs room for two results even when    backpressure step 4, four results back to   99, caught
             one or none is owed                                 back after the host stops on an A result
===========  ==================================================  ==========================================  ============

The final draw leaves five survivors. Commit 3dc81de changed the solver after
the first draw, and two of the survivors (6 and 20) lie in that change. No test
at the ports can catch any of the five.

===========  ===============================================================  ==========================================
Mutant       Change                                                           Status
===========  ===============================================================  ==========================================
6            ``step_write`` of the solver set to 1 in every cycle without a   unreachable (below)
             fetch (hold path stuck at 1, rtl/lm_solver.sv)
20           Best sum read ahead for every program word (the first term of    unreachable (below)
             ``ahead_best_read`` stuck at 1, rtl/solver_program.sv)
23           Sum ``po`` bit 26 stuck at 0                                     unreachable (above)
108          ``write_slot`` inverted (rtl/fit_control.sv)                     changes no output (below)
110          Slot B's wait for its start values ends when the division        not reachable from the ports (below)
             starts (``div_done`` stuck at 1)
===========  ===============================================================  ==========================================

Mutant 6 acts on the decoded instruction register of the solver. With the
mutant, ``step_write`` becomes 1 in every cycle without a fetch, so each
multiply-add that issues two or more cycles after the previous instruction
writes a step register. The words without their own step write all have step
index 0, so only the center step register takes extra writes, and it holds
intermediate results during the solve. The last word of the program
(delta 0) writes the center step after every other result of the solve, in
the same edge in which ``done`` is registered, and iteration control reads the
steps only at that ``done``. The program is fixed and every word runs in every
solve, so no spectrum, damping value, reject or pass pattern leaves a wrong
step at that point. While ``test_mode`` is high every step register is loaded
on every cycle in any case.

Mutant 20 makes the solver read a best sum ahead for every program word. The
best index of each word that reads no best sum is 0, so the held best sum
becomes cc in place of zero for those words, and the bin count constant is
not selected. The held sum reaches an operand only through the word's own
best selects, which are loaded at the same fetch and are all zero for such a
word, so no operand changes. Only in mode shift, where the held sum is loaded
on every cycle, can it reach the operands of a neighbouring word. The
specification gives no result for a fit that spans mode shift, because scan
shifting replaces every register, and the testbench resets the chip after its
shift sequence. With the RTL assertions kept, the check that the read-ahead
select matches the word fetched fails on this mutant, but the mutant run omits
assertions.

Both mutants were built into copies of the solver outside the repository,
each with a reference copy of the path it changes and assertions that compare
the two, and all twelve runs passed on each. For mutant 6 the four steps
agreed at the end of all 782 solves, while the center step differed in
mid-solve in 118,141 cycles. The same comparison made one cycle before
``done`` failed in the alternate run. For mutant 20 the three operands agreed
at all 33,626 issues, while the held best sum differed at 19,150 of them. The
proof step decided neither mutant within its time.

Mutant 108 inverts the register's output, including its own hold path, so the
value seen toggles on every cycle in which the register is not loaded. It is
loaded when a result write starts, and it is read only in the write's state
step, six cycles later, when the value seen is again the one loaded. A copy of
fit_control with this change passed all twelve runs. With the RTL assertions
kept, ``word_select`` fails on it, but the mutant run omits assertions.

Mutant 110 acts only when a boundary into slot B falls inside the division
for B's start values. Those are prepared soon after the pair change, a whole
slot ahead of the B slot, so in every run the division ends first. The mutant
would then leave slot B idle for a slot, which delays results but does not
change them. The host cannot place that boundary from the ports.

4.3 Coverage
------------

Three branches are not reached (lines 99.67 %, branches 99.37 %). No exclusion
is used. They are listed below.

===============================  =====================================================================
Place                            Condition not reached
===============================  =====================================================================
rtl/fit_control.sv:933 (else)    A state-bank read waiting for a state write in the same cycle
rtl/lm_solver.sv:71 (if)         A step of ``2**17`` or more, which is limited to ``2**17 - 1``
rtl/solver_recip.sv:103 (if)     A pivot whose mantissa is exactly ``2**23``
===============================  =====================================================================

4.4 Checks on the layout
------------------------

The project's own checks on the routed design are listed below. Each one
stops with an error when it cannot run, and each has a target that plants a
fault and must see the check fail. ``make signoff`` runs all of them after
the sign-off run. Their figures are given in the record of each run.

==========================  ====================================================  ===========================
Check                       What it does                                          Bad input that must fail
==========================  ====================================================  ===========================
``make scan-shift``         Verilator on the final netlist (cell models from      two SCD nets of chain 1
                            the typical Liberty, SRAMs as stubs): alternating,    swapped
                            walking and random patterns through all four chains,
                            and a trace of every chain against the chain report
``make reset-x``            Icarus, four-state: no control output is x or z       one output flop that never
                            after reset, on the RTL and the synthesized netlist   resets
``make final-clock-check``  clk_core insertion and skew from the pad's input      a 0.01 ns skew limit, a
                            pin, both edges, slow and fast, with the final SPEF   missing database
``make utilization``        cells and macros over the core area, 54% +/- 1        core read at 90%, fill
                                                                                  counted as logic
``make ir``                 static drop of VDD and VSS at the typical corner,     feeds on the south pads
                            fed at the supply pads, limit 2.85% (review R10)      only, a missing database
``make check-tm2``          TopMetal2 lines wider than 5 um at least 5 um apart   two wide lines 3 um apart
                            over parallel runs of 50 um, on the GDS               over 100 um
``make check-chains``       four chains from scan_in to scan_out, one lockup      one SCD tied to its own Q,
                            latch in chain 3, no synchronizer's first stage at a  the flop ahead of the latch
                            chain's end or ahead of the latch, every scan flop    named as a first stage
                            on a chain
``make top-layer``          no signal or clock wire, via or special wire above    one TopMetal1 segment added
                            Metal5 on the final database, the bond pads'          to a signal net, a missing
                            terminals (bondpad_70x70 and the ports' pins on       database
                            them) aside; it stands in for the sign-off's
                            top_layer item, which counts those terminals
==========================  ====================================================  ===========================

The chip is one flat level, so sign-off's timing is already flat and no
timing script across a hierarchy is needed.

5. Misses and limits
====================

The items below are not met in full. None of them fails a check, so the
open-items list has no row for them.

* S1 names a profile of 1,001 positions. The bench runs 769, which is odd, ends
  alone in slot A and crosses three state-bank boundaries. A profile of 1,001
  would add about 2 ms of simulated time to a run that already takes almost a
  third of the bench's time.
* Warm reuse is checked from state bank 0 only. Banks 1 to 3 are checked for
  their clear after reset and their addressing, and banks 4 to 7 (positions
  1,024 to 2,047) are not reached, because each position needs at least one
  pass of simulated time.
* ``rst_n`` is the only reset pin, so the three domain resets cannot be applied
  one at a time from the ports. Each mid-traffic reset acts on all three.
* The signoff bench runs start from zero registers and memories. Random start
  states were run with ``make -C tb bench-random SEED=7`` only, on the RTL of
  commit fe1d257 and not on this revision, and the gate simulations from
  random starts were not run.
* The rule that idle result outputs hold is the bench's own. The interface
  guide gives only their reset value.
* The solver's window is checked through the pair time at the ports, not by an
  assertion on iteration control.
* Sum bits that no run reaches where they would change a solve (from
  ``gen_cases.py --sums``): cc 30 to 39, ww and wp 31 to 39, wo 25 to 39, pp 0
  to 7 (neither value) and 38 and 39, po 24 to 39 (always zero, see section
  4.2), rr 36 to 39.
* The spectrum FIFO tests place its read pointer at 4, 5, 14 and 15 only. The
  threshold of ``spec_ready`` is not given in the specification, so the bench
  checks no beat count while the FIFO is full, only that no beat is lost or
  overwritten.
* Only LANES = 1 was run. The scripts depend on the lane count only through
  their time-outs, which assume one lane, but no LANES = 2 build was
  simulated.
* The scan-shift simulation has no delays, so it cannot see a shift hold
  fault or the half period that the lockup latch adds. A missing lockup
  latch is found only by the chain trace, and shift timing is left to the
  sign-off's shift mode. Verilator has no unknown values, so random initial
  values stand in for them, and the SRAMs are stubs.
* The IR check sets an input activity of 0.5 on every data input, because
  no activity file of the routed netlist was written. It reads 441 mW, and
  about 40 mW of it is the output pads' current, which it counts as core
  current.

The items below concern revision r133b (section 6).

* The chip runs read the status only while the chip is idle. That the
  failed count moves in the same clock edge as ``results`` is therefore
  checked only by the unit benches (section 6.3).
* The stand-ins of the status unit bench are simple. They make no warm
  starts, clamps or singular solves, give every pair a slot B and zero steps,
  and take the sums of squares from a fixed plan rather than from the model.
* The reset values of the snapshot and of status image bits 33:26 are not
  tested. They show only in a status read within about three ring cycles of
  reset, and they are not in the mutant list of ``make r133b-mutants``.
* A mutant on the reset of ``st_passes`` cannot show at the outputs, and it
  is not in the mutant list.
* The chip bench's message for a status mismatch does not spell out the
  failed count. The count shows only in the hex image of the message.
* No chip run reads a failed count between 25 and 254.
* The sign-off's random mutant draw landed on none of the changed lines, so
  ``eco/r133b/mutants.py`` is the only mutant test of the change.
* The four negative runs of section 1.2 and the runs from random start
  states were not made on the patched copy.

6. Revision r133b
=================

6.1 Change and sources
----------------------

Revision r133b (release 1.1) is a functional change on the 133 MHz stepping
(specification 1.1 and 11.4). The fifth result word becomes
``{4'h0, passes, status}``, where ``passes`` is the number of passes that the
fit evaluated, 1 to 9 (specification 4.6). Status image bits 33:26 carry
``failed``, the number of failed results since ``rst_n``, saturating at 255
(specification 7).

The frozen RTL, bench and model stay as released for the base and r133, and
sections 1 to 4 hold for them unchanged. The changes of r133b are patches
that ``make r133b-source`` applies to a copy in build/r133b/src. The patches
are listed below.

===========================  ==============================================================
Patch                        Content
===========================  ==============================================================
``eco/r133b/rtl.patch``      RTL. The pass count and the failed count in fit_control, their
                             connection in bsf_core, and the wider snapshot and status
                             image in config_ring
``eco/r133b/test.patch``     The model, the case generator, the model tests, the control
                             and ring unit benches, and a new status unit bench
                             (tests/unit/status in the copy)
===========================  ==============================================================

The design file design_133b.json names the copy. It holds the same twelve
chip bench runs as design.json (section 2), with clk_core at 7.5188 ns.

6.2 Checks of the change
------------------------

In the copy, the model gives ``passes`` for each position and keeps the
failed count. ``tests/gen_cases.py`` writes the pass count into the fifth word
of every expected result of every case, so every chip run checks bits 11:8
against the model and bits 15:12 as zero. It also writes the failed count
into the expected value and the mask of every status read, so that bits 33:26
are checked at each read. Generation stops with an error unless some status
read sees a count from 1 to 254 and some read sees 255.

Nonzero failed counts are read in 11 of the 12 runs. long_profile reads 255
at its end. About 750 of its fits fail, so a counter that wrapped would read
240 there.

Two runs also read status in the cases below.

* long_profile loads the ring about 125 times in each of its three segments
  in which every fit fails, each load timed to fall 100 to 450 ns after the
  next result is due at the port, 370 reads in all. Each image must hold the
  failed count that follows exactly as many results as its result count, so
  both counts are of one instant. Neither count may fall between reads. The
  result count must include every result that left the port more than six
  clk_ring periods before the load, the image's largest age (specification
  7), and exceed the results taken by the host by at most the result FIFO's
  three and one on the port.
* reset_minimum drives the failed count to 4, pulses ``rst_n`` for 400 ns,
  loads the ring on its first edge after the ring domain leaves reset and
  expects an image of zero. Two more failing fits must then read 1 and 2.

The first run of these checks found the specification's bound on the
image's age too low (run r133b_4). The specification was corrected, and the
RTL is as released.

6.3 Unit benches
----------------

``make r133b-unit`` runs the benches below on the patched copy.

==============================  ==========================================================
Bench                           Content
==============================  ==========================================================
Model tests                     The model's fifth word, failed count and saturation, with
                                the earlier tests of the model
Status unit bench               fit_control and config_ring with stand-ins for the loader,
                                the lanes and the solver. The fifth word of every result is
                                checked against the bench's plan, both counts in the edge
                                that writes the fifth word and between results, and the
                                failed count of every status read against the count after
                                the number of results that the same read gives
Control unit bench              Lint and the scenarios of the bench, whose expected words
                                come from the model, with both counts checked in the edge
                                that writes the fifth word
Ring unit bench, seeds 1 to 3   Random failed counts in the status images of two chained
                                rings
==============================  ==========================================================

In the run of ``make r133b-unit`` on this machine, the model tests (39 OK),
the status unit bench, the control unit bench (lint and 8 scenarios) and the
ring seeds 1 to 3 passed, in about 26 s together. The status unit bench wrote
358 results, 328 of them of failed fits, and ``st_failed`` ended at 255. It
made 1,281 status reads, of which 1,034 saw a count from 1 to 254 and 243
saw 255. Passes 2 to 9 occurred for converged fits and 1 to 9 for failed
ones. Among the failed fits were 10 that converged with a zero peak and so
count as failed.

6.4 Runs made
-------------

The runs below were made on this machine on the patched copy.
``make r133b-bench`` was run on 2026-12-26, last with the status reads of
section 6.2 (run r133b_4).

==========================  ===================================================  ==========
Command                     Verdict                                              Time
==========================  ===================================================  ==========
``make r133b-bench``        12 of 12 runs pass at 7.5188 ns                      17.1 s
``make r133b-unit``         The model tests and the status, control and ring     about 26 s
                            unit benches pass (section 6.3)
``make r133b-mutants``      20 of 20 mutants caught (section 6.5)                7 min 40 s
``make r133b-mutants-bad``  The do-nothing mutant survives, the runner exits 1
``make r133b-function``     lock, design, bench, coverage and mutants pass
==========================  ===================================================  ==========

The time of ``make r133b-bench`` is that of its twelve runs together.
``make r133b-function`` runs the sign-off's function checks of bsf_chip_133b
with the command below.

``signoff run signoff/bsf_chip_133b.toml --only lock,design,bench,coverage,mutants``

6.5 Mutants
-----------

``make r133b-mutants`` builds each mutant of the changed lines into a copy of
the patched RTL and runs the twelve chip runs and the status unit bench on it
(``eco/r133b/mutants.py``). The list, eco/r133b/mutants.toml, gives the
reason for each mutant. Mutants are built and run three at a time, two threads
each, and reported in the list's order. All 20 were caught. ``make r133b-mutants-bad`` runs a
mutant that changes nothing, which survives, and the runner exits 1, as the
target requires.

The mutants that only some of the benches catch are given below. The status
unit bench holds fit_control and config_ring without bsf_core, so only the
chip runs see the connection in bsf_core.

===========================  =================================================  =============================
Mutant                       Change                                             Caught by
===========================  =================================================  =============================
``failed_one_edge_late``     The count moves one clock after ``results``        long_profile, status unit
                                                                                bench
``core_failed_unconnected``  The count is not connected to the ring             chip runs only
``failed_saturates_254``     The count saturates at 254                         long_profile, status unit bench
``failed_wraps``             The count wraps to zero after 255                  long_profile, status unit bench
``snapshot_bit_32_low``      The count's top bit stuck low in the snapshot      long_profile, status unit bench
``image_bit_32_low``         The count's top bit stuck low in the status image  long_profile, status unit bench
``failed_without_peak``      A converged fit with a zero peak is not counted    extremes, status unit bench
===========================  =================================================  =============================

The sign-off's mutant check in ``make r133b-function`` caught 27 of 30
mutants over all modules and 20 of 20 in control logic, one of them proved
equivalent. The three survivors are the same as r133's, at rtl/lm_solver.sv
line 356, rtl/solver_program.sv line 159 and rtl/eval_lane.sv line 563. These
modules are not changed by r133b, and the lines lie at the places of the
survivors 6, 20 and 23 of the final draw of section 4.2. The sign-off's random draw landed
on none of the changed lines, so ``eco/r133b/mutants.py`` is the only mutant
test of the change.

6.6 Coverage
------------

The coverage check of ``make r133b-function`` reached 99.675 % of lines
(1,225 of 1,229) and 99.37 % of branches (473 of 476). Every new line and
branch is covered. The misses are those that r133 already had, and the three
branches are those of section 4.3.

6.7 Checks on the layout
------------------------

The layout-side checks of r133b are made by ``make signoff``. They are the
gate-level runs, the equivalence of the final netlist with the synthesis of
the changed RTL, the scan shift through the new chain lengths of 2,492,
2,492, 2,490 and 466, and reset-x on the patched RTL and on the routed
netlist. Their results are given in the run record *Run closure_6* and not in
this document.

7. Revisions r133s and r133m
============================

7.1 Spare cells
---------------

Revision r133s has r133b's function, RTL and bench, so its sign-off runs
r133b's design file. Its own checks see the spares in two places. The chain
check (``make check-chains`` with ``CHAINS_SPARES``) and the scan shift check
(``--spares``) leave a flip-flop off the chains only if its name matches
``spare_*`` and its data, scan, clock and reset inputs are all driven by a
tie cell. ``make check-chains-bad`` on r133s plants a broken chain and a
spare whose scan input leaves its tie, and both must fail. The run is
recorded in *Run r133s_1*.

7.2 Status bits 34 and 35
-------------------------

Revision r133m's RTL change is eco/r133m/rtl.patch and its bench, model and
unit-test change eco/r133m/test.patch, both applied after r133b's patches to
a copy in build/r133m/src (``make r133m-source``). design_133m.json names
the copy and holds the same twelve runs. The model gives bit 35 as 1 in
every status image and bit 34 from the holds of the host, and the case
generator checks that each hold in a case lasts past the pair change that it
holds.

The backpressure run reads status with results flowing, after a hold of four
pairs, after an ``rst_n`` (at the first ring edge and again settled) and after
a second hold, and expects bit 34 as 0, 1, 1, 0, 0 and 1. Three more steps
hold results with warm start enabled in profiles of two positions (pass limit
5), each after a reset that clears the bit and the state banks. The first
fits one profile to store state. The second holds the host across profiles 1
to 3: profile 2's B result finds no room, so the change to profile 3 waits
for room and sets the bit, and profile 3's B start values are read only after
the release has written profile 2's B result, the held pair following itself.
One fit of profile 3 starts warm and the other cold, since the fit before it
at that position failed and stored zero width. The third holds the host after
an A result, so the next pair's A start values wait for that result and the
change waits without setting the bit (specification section 7). Each of
these holds is read once while it lasts, with its exact results count. The
case generator checks the warm flags and that each held pair's start values
differ from those that stale state would give. The run now expects bit 34 as
0, 1, 1, 0, 0, 1, 0, 1, 1 and 0. Every other run expects bit 34 as 0 at every
read, and every read of every run expects bit 35 as 1 and bits 47:36 as 0. The r133b bench still expects bits 47:34 as 0, which
is the test that r133b reads bit 35 as 0.

The status unit bench of the copy checks ``st_waited`` in every cycle against
a reference built from the rules of specification 2.3 on the signals that it
drives, including boundaries that are held for room, for an incomplete bank
set, for missing start values and with the pair still running, and its
reset value. The control and ring unit benches carry the bit as well.

The same bench reads one status image between a count change and the set of
the bit. The host lets the held pair's A result into the result FIFO about
40 core cycles before the boundary that sets ``waited``, and the ring clock,
stopped since the boundary before, restarts 32.5 core cycles ahead of it.
Only one snapshot can wait for the ring, so one of the first three ring edges
copies it into the image, and the next snapshot follows within four core
cycles. Whichever edge that is, the snapshot falls between the result and the
bit, and the load on the seventh edge returns it. The bench expects the new
results count with bit 34 at 0. ``waited`` is then already set at the ring
edge that copies that snapshot into the image, so taking the bit into the
image straight would read 1. With ring periods that make each of the three
edges the first, the case passed on the r133m RTL and failed on that mutant.

The runs below were made on 2026-12-26 on this machine.

==========================  ========================================================
Command                     Verdict
==========================  ========================================================
``make r133m-bench``        12 of 12 runs pass at 7.5188 ns, 18.3 s
``make r133m-unit``         Model tests (45), status, control and ring unit benches
                            pass
``make r133m-mutants``      24 of 24 mutants of the changed lines caught
``make r133m-mutants-bad``  The do-nothing mutant survives, the runner exits 1
``make r133m-function``     lock, design, bench, coverage and mutants pass
==========================  ========================================================

Two mutants of the hold condition were left out of the list because they
change nothing: without ``!prev_a_run`` or without ``set_full[next_set]`` the
bit is the same, since ``a_ready`` implies both, and both were run and
survived. The list gives the reason.

The weaknesses below are known. The exact cycle of the set and its terms for
a boundary held for another reason are seen only by the unit benches. No
chip run changes a count near a hold, so only the status unit bench tells the
bit taken into the image straight from taken through the snapshot, and the
chip runs pass with that mutant. The snapshot's own reset value of bit 33 is
overwritten before it can be read.
After the release of the third warm step nothing reads status, since the
release writes the held A result and frees room for the B result a few
hundred ns apart, and a slot boundary between the two would set the bit. The
model takes no boundary to fall there. In the sign-off's mutant draw of
``make r133m-function``, one control mutant survived (the loader's
``set_b_empty[1]`` stuck at 0), whose equivalence proof did not finish in its
time where r133b's run proved it, and the check passed at 19 of 20.
Section 7.3 shows that this survivor cannot be seen.

7.3 Port bench and proofs
-------------------------

A second chip bench, ``port_tb`` (tests/extra), was written from the
interface guide alone. It drives ``bsf_chip`` at its ports, reads its own
case files, which tests/extra/gen_port_cases.py writes from the model of the
revision's copy, and checks every result word and ``res_last`` bit-exact and
in order, that no word arrives when none is owed, that an offered word holds
until it is taken, the ports' reset values, and all 48 bits of every status
read. It runs on the copies of r133m, r133c and the derivative, at
7.5188 ns, in the runs below. The three runs with a ring load are listed in
section 7.4.

==============  ======================================================================
Run             Case
==============  ======================================================================
odd_set0        After reset, profiles of 2, 3, 3 and 7 positions, so that every
                half-empty pair falls in bank set 0, then a status read
odd_set1        The same after a profile of 4, so that they fall in bank set 1
held_single     Three steps, each after its own reset: a one-position profile with
                the host held for three pair times (results 1, waited 0 inside the
                hold and after it); eight one-position profiles held until a pair
                start must wait for room (results 3 and waited 1 inside, results 8
                and waited 1 after); the same with warm start (waited 0, as
                specification 7 gives)
==============  ======================================================================

The held_single run is the one-position profile under a held host that
section 7.2 lacked. Two mutants of the loader, each set's empty-B flag
stuck at 0, are each caught by the run that ends odd profiles in its own
set and missed by the other, which shows that each run ends them in one set
only (``make extra-mutants``). The bench's waited check fails when the case
expects the opposite bit (``make extra-bench-bad``).

Survivor 95 of the sign-off's draw is not the flag stuck at 0 that its
report names. In the mutated netlist the mutant clears set 1's flag when
slot A of the set is stored without a profile end. Two proofs in
tests/extra/proof (SymbiYosys, k-induction on smtbmc with z3) show that it
cannot be seen. The first runs the original loader and a copy with the
mutation side by side from reset with free inputs, and proves that their
flags are equal whenever set 1 is full and that every other output is
always equal. The second proves that iteration control's next state and
outputs do not depend on the flag of a set that is not full. A directed run
shows the mutant's flag does come apart from the original's 1,028 steps
after reset. The bad target plants a flag cleared at the set's completion,
and a control that reads the current set's flag, and both proofs fail on
them (``make extra-proof-bad``). Their weaknesses are known: the two proofs
are joined by an argument, not by one proof, the loader proof assumes the
release rule that the RTL asserts but that was not proved in fit_control,
and the bad loader run ends undecided at its depth while its directed run
fails.

The runs below were made on 2026-12-27 on this machine.

===========================  =============================================================
Command                      Verdict
===========================  =============================================================
``make extra-r133m``         3 of 3 runs pass on r133m
``make extra-r133c``         6 of 6 runs pass on r133c (2026-12-28)
``make extra-r133m-fault``   load_width_mid_pair and load_warm_mid_pair fail on r133m,
                             with 8 and 2 errors (2026-12-28)
``make extra-l2``            6 of 6 runs pass on the derivative's copy with the r133c
                             patch (2026-12-28)
``make extra-mutants``       2 of 2 caught, each by its own set's run
``make extra-bench-bad``     both reads inside the holds fail on the opposite bit
``make extra-proof``         both proofs pass on r133m's copy (1 min 54 s with the bad
                             target)
``make extra-proof-bad``     both planted faults fail the proofs
``make extra-proof-l2``      both proofs and both planted faults on the derivative's copy,
                             with the same failing steps (1 min 48 s)
===========================  =============================================================

7.4 Revision r133c
------------------

Revision r133c's RTL change is eco/r133c/rtl.patch, applied after r133m's
patches to a copy in build/r133c/src (``make r133c-source``). Its bench,
model and unit tests are r133m's, and design_133c.json names the copy. The
change has the next pair's A start values prepared again when the clamped
``start_width`` or ``warm_enable`` differs from the value that they were
prepared with, and the pair change and the waited hold wait until they
match. Three port runs hold the rule that every field of a pair's
configuration is the one in force at its pair start. Their expected words
come from the model of the copy, with the pair after the load fitted wholly
under the loaded configuration, and each run's generator checks from the
lane count and period that the load lands where the run says.

========================  ========================================================
Run                       Case
========================  ========================================================
load_width_mid_pair       Reset, configuration x (warm_enable 0, pass_limit 9,
                          conv_shift 12, lambda_start -4, start_width 4096,
                          profile_length 4), a profile of four spectra whose
                          position 0 converges early and position 1 runs nine
                          passes. The same profile at full rate, and 1 us after
                          position 0's first result word is offered, a load of
                          x with start_width 1200, which reaches the core after
                          pair (2, 3)'s start values are prepared and a slot or
                          more before its start
load_warm_mid_pair        The same with warm_enable 1 loaded, the state banks
                          holding the first profile's fits
load_width_before_result  The same with start_width 300 (read as 512) loaded
                          after pair (0, 1) starts and before position 0's fit
                          ends
========================  ========================================================

On r133m the first two runs fail: pair (2, 3) runs with the loaded pass
limit, convergence shift and damping and the earlier start width (8 errors,
among them the failed count of the status read), or a cold start where the
loaded configuration gives a warm one (2 errors). The third passes on every
revision. The four mutants of the changed lines (eco/r133c/mutants.toml) are
each caught by the port runs, and a do-nothing mutant survives. Two more are
not in the list, the pair change and the waited hold on ``a_ready`` in
place of ``a_valid``, because they differ from the design only when the
load reaches the core in the very cycle of a slot boundary at which the
pair could change, and no run places a load on that cycle. That is a known
weakness of the list.

The runs below were made on 2026-12-28 on this machine.

=============================  ===========================================================
Command                        Verdict
=============================  ===========================================================
``make extra-r133c``           6 of 6 runs pass
``make extra-r133m-fault``     both mid-pair loads fail on r133m
``make r133c-mutants``         4 of 4 caught
``make r133c-mutants-bad``     the do-nothing mutant survives, the runner exits 1
``make r133c-function``        lock, design, bench (12 runs), coverage and mutants pass
                               (228 s at six threads)
``make r133c-unit``            model tests, status, control and ring unit benches pass
                               on the r133c copy
=============================  ===========================================================

The layout's netlist is judged by r133c's whole sign-off (run
r133c_signoff_3): equivalence with the synthesis of the RTL copy, the
bench's gate-level runs and the mutants, with the results given in that
record. eco/r133c/mend.py has a check of its own before any layout: it
simulates 4,096 cycles at every endpoint of r133m's netlist with the patch
against the synthesis, with the prepared registers made equal to the loaded
configuration in half of the cycles. That check is a simulation and no
proof. Before the bias was added it passed a mend that compared one bit at
the wrong polarity (run r133c_5), and the sign-off's equivalence check is
the proof that the patch implements the RTL.


8. Two-lane derivative
======================

The derivative's sources are r133c's with l2/rtl.patch (``LANES = 2``) in a
copy, build/l2/src, named by design_l2.json. The chip testbench, its cases,
the model and the test patches are r133m's, unchanged. ``make l2-function``
runs ``signoff run signoff/bsf_chip_l2.toml --only
lock,design,bench,coverage,mutants``. Its results on 2026-12-28, on the
sources with the r133c patch, are given below (198 s at six threads).

=========================  ===========================================================
Check                      Result
=========================  ===========================================================
bench                      12 of 12 runs pass, ``FIGURE lanes 2``, 4,608 cycles per
                           position; the window and held-pass assertions hold at
                           7.8125 and 7.5188 ns
coverage                   99.52% of lines, 99.17% of branches (99.68% and 99.37%
                           before the r133c patch)
mutants                    27 of 30 caught in the whole draw, 18 of 20 in control
=========================  ===========================================================

Survivors 6, 20 and 28 of the whole draw are the base's known ones (section
4.2, where the lane hold bit is survivor 23). Survivor 97 is the loader
mutant of section 7.3. Survivor 92 is new: lane 1's sum clock enable
without ``stage_valid[8]``, so that its sums also add while the lane is
idle. Read from the RTL, the sums are copied to the hold register only on a
valid last bin and cleared by the first bin of the next pass, so the extra
terms never reach the hold register. An equivalence proof in tests/extra/proof
(SymbiYosys, k-induction on smtbmc with yices, ``make extra-proof-lane``)
shows it. It runs lane 1 of the derivative's copy and a copy with the mutation
side by side from reset, with the seven term registers that the sums read cut
to free values that both copies share, and proves that ``hold_valid`` is
always equal and that the hold register, ``hold_slot`` and ``hold_data`` are
equal from the first load on. The inputs keep to what fit_control issues in
mode ``func``. Bins are at least four cycles apart, a bin that is not last is
followed by the next four cycles later, and no bin comes during reset. A cover
run that starts both copies with equal sums sees the sums come apart at the
first clock edge after reset, and a pass of two bins reach the hold register
91 steps (half cycles) after it. ``make extra-proof-lane-bad`` plants sums
that add in every phase of a bin, and sums that no first bin clears. Both fail
the proof's base case on a sum, and a run of the port checks alone sees the
hold register differ at the first pass held. The proof and its cover run took
69 s, and the bad target 4 min 38 s. CI runs the proof, and the bad target
runs only on its own make target. Survivor 92 therefore cannot be seen at
the lane's ports in mode ``func``, under the proof's assumptions. These are
left unproved:

* The bin spacing. That bins are at least four cycles apart, that a bin
  that is not last is followed by the next four cycles later and that no
  bin comes during reset was read from fit_control's slot counter and is
  assumed, not proved on fit_control.
* Scan mode. ``scan_en`` and ``test_mode`` are held low, so the proof
  covers neither a shift through the sum registers nor a capture in test
  mode.
* The term registers. They are cut to free values that both copies share,
  which is sound because the mutation lies after them, but it means that
  the proof says nothing about the terms themselves.

