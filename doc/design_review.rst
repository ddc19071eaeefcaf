===================================
Design Review of the Fitter's Plan
===================================

1. Scope
========

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading added
cases S1 to S6, and a reading of the changes for revision r133b added cases
B1 to B8. The reading of the spare-cell stepping r133s and the metal-only
change r133m gave five cases of its own, numbered S1 to S5 in their own
table (section 3) and cited as spare-cell review S1 to S5. Each row below gives the failing case, its severity, the fix
now in the specification (or the reason for none), and the test or run that
covers it. Findings from the project's own work are numbered P1 onward.
"Open" means that the covering test or run has not passed yet, and the run
records say where each stands.

2. Findings
===========

The findings of the first review are listed in the table below.

====  ========  ==========================================================  ==============================================================  ==================================================
ID    Severity  Failing case                                                Fix                                                             Test or run
====  ========  ==========================================================  ==============================================================  ==================================================
R1    high      A lane holds one parameter set but carries two positions:   Slot bit with every bin, two parameter sets per lane written    Bench run with two alternating, very different
                B's last bins meet A's new candidate, and B's sums meet     by slot, hold register loaded on the last bin of a pass         spectra; lane unit test of the pass boundary
                A's first products                                          (specification 2.3, 3.3)
R2    high      A's candidate is overwritten by B's before A's sums         Iteration control keeps each slot's candidate until its         Bench run with an accepted step followed by a
                arrive, so an accepted candidate is stored nowhere          decision; damping applied to a working matrix (4.1, 4.4)        rejected one, bit-exact against the model
R3    high      Products of 32 to 36 bits overflow the 40-bit accumulators  Every term rounded below 2**31, offset column taken as the      Bench runs on a dark and a saturated spectrum;
                and a wrapped squared error is accepted                     integer 1; the bound is proved in 3.3 (see S6)                  model term-bound tests; lane assertion
R4    high      Warm starts from power-up, scan or failed-fit words         A_MEN low in test mode, state cleared after every reset, zero   Bench runs: warm start after reset, after a
                                                                            width stored for a failed fit, fall-back to the peak            failed fit, after shift mode and reset
                                                                            search (2.4, 5.2, 5.3)
R5    high      A path at -0.39 ns placed at 128 MHz is 9% short at         Placed timing at 7.5188 ns gates RTL freeze (tightened by S3)   Placed timing report at 7.5188 ns in the run
                133 MHz, beyond what the ECO may repair                                                                                     records
R6    high      With res_ready low, results are overwritten; at a profile   A pair starts only with its bank set complete and result        Bench runs with res_ready low over three pairs
                gap stale bins are fitted                                   FIFO room; the lanes wait in whole slots (2.3)                  and with input gaps at pair changes
R7    high      The 5 pF board load exceeds every output pad's Liberty      Output pads' outside pins listed as macro pins held to their    Electrical check at every corner
                limit                                                       tables' range, with the reason
R8    medium    A state-bank pair's 280 pins do not fit a 60 um channel,    90 um channels, shared A_DIN and A_ADDR, select and capture     Global-route congestion map of the placed
                and A_DOUT reaches its load limit after 355 um              registers in the channel (5.2)                                  floorplan; electrical check on A_DOUT
R9    medium    One lane cannot meet a fixed 4,608-cycle limit              Throughput goal scaled by the lane count (9)                    Workload run prints both figures
R10   medium    On a frozen grid the 133 MHz revision draws about 4% more   The base must show at most 2.85% static drop                    Static IR figure of the base
====  ========  ==========================================================  ==============================================================  ==================================================

The cases of the second reading are listed in the table below.

====  ========  ==========================================================  ==============================================================  ==================================================
ID    Severity  Failing case                                                Fix                                                             Test or run
====  ========  ==========================================================  ==============================================================  ==================================================
S1    high      A profile of 1,001 positions leaves the last one alone in   ``profile_length`` in the configuration; an odd profile's last  Bench run with an odd profile length and with a
                slot A, so its result never comes and the next profile is   spectrum forms a pair with slot B empty and returns one result  profile of one position
                shifted by one                                              (2.5)
S2    high      A reset in mid-spectrum leaves the loader counting from     ``spec_last`` marks bin 255; a spectrum is stored only if       Bench run with a stream that resumes mid-spectrum
                the wrong bin, and every later spectrum is rotated          ``spec_last`` ends its 256th beat, otherwise it is dropped and  after reset
                                                                            counted, and alignment is regained (2.6)
S3    high      The freeze gate of R5 (within 5% of 7.5188 ns) admits a     The gate is tightened to non-negative placed slack at           Placed timing report at 7.5188 ns in the run
                path 0.376 ns short at 133 MHz, and the 6.9 ns multiplier   7.5188 ns, and every lane stage is budgeted at about 5.5 ns of  records
                budget leaves no room for skew                              logic
S4    medium    The east outputs have no I/O supply pads, so 16 outputs     An IOVDD/IOVSS pair among the east outputs and one beside the   Pad order check of the placed floorplan.
                switching into 5 pF draw their current through the ring     clock pads (8.2)                                                Simultaneous switching with package inductance
                from the north, past the clock inputs                                                                                       is not analysed: no package model is available
S5    medium    The pad order is not derived from the predecessor's         None possible here: the predecessor's pin list is not           Open. The pad order check holds the layout to
                package pin list, so a mirrored bus passes every check      available. The order is the project's own and must be checked   the specification's table only
                                                                            against that list before tape-out (8.2)
S6    high      A carry-based overflow bit is set by the sum of two         The overflow bit and its rejection rule are removed. Terms are  Model term-bound tests; lane assertion; bench
                negative terms, so almost every candidate is rejected       below 2**31, so 256 of them cannot overflow 40 bits (3.3)       fits against known Lorentzians
====  ========  ==========================================================  ==============================================================  ==================================================

The project's own findings are listed in the table below.

====  ========  ==========================================================  ==============================================================  ==================================================
ID    Severity  Failing case                                                Fix                                                             Test or run
====  ========  ==========================================================  ==============================================================  ==================================================
P1    high      In a profile of one or two positions the next pair's        A position's state word is read only after its previous result  Bench run with a profile of two positions and
                positions are the current pair's, so a state read at the    is written; slot B's word is read before the B slot, not at     warm start
                pair change returns the word from before the current fit    the pair change (2.4)
P2    medium    With ``spec_ready`` driven from the interface domain        ``spec_ready`` stays low until both domains have left reset     Bench reset runs: an access in the first cycle
                alone, beats can enter the FIFO while the core side is      (6.2)                                                           after each domain's reset ends
                still in reset
P3    medium    When B's fit ends at an earlier pass than A's, B's result   Results leave in position order: B's result waits for A's       Bench runs with convergence enabled and
                is ready first and would leave ahead of A's                 (2.3, 8.1)                                                      different pass counts per slot
P4    medium    The first synthesis gives 21,800 cells a lane against the   One lane is built, as the plan allows; the throughput goal      Run synth_lanes; bench workload prints 9,216
                estimate of 10,000, so two lanes (70,858 cells) are far     scales with the lane count (R9)                                 cycles per position and one lane
                above the planned 32,000
P5    high      At the first synthesis the solver's program counter, ROM    The solver decodes the next instruction into registers, each    Runs logic_1 and placed_1; placed timing at
                and operand multiplexers, each lane multiplier and its      multiplier gets an operand register and its own phase copy,     7.5188 ns in the run records
                operand select, and control's slot selects (90 to 140       control copies its selects and positions, and the loader
                loads) took up to 3.1 ns too long at 7.5188 ns              registers every word
P6    high      Repair buffers are kept out of the exclusive channel        Every buffer whose loads all lie in one fence joins it before   Runs placed_1 and placed_2 at global route
                fences, so each pair's select and reset cross the 784 um    each legalization
                bank through buf_1 chains from the mouth: -1.26 ns and
                -2.25 ns at global route
P7    medium    The loader reports a bank set full in the cycle of its      The set is reported full the cycle after its last write         Loader unit bench, three seeds
                last write, so a pair can start on a set still being
                written
P8    medium    The tree builder roots every gated net's tree in buf_16,    Tree of buf_8 and buf_4 without dummy loads, and a pass that    Runs cts_1 and cts_2; make clock-check
                adds 797 cells with no load and keeps the 49 clock gates    adds delay cells high in the tree until every sink lies
                on a shallow tree of their own: 1.13 ns of skew and 56%     within 0.25 ns of the latest
                utilization
P9    high      Shared state-bank inputs reach all eight banks from one     Each pair's channel gets its own buffer on every shared input,  Runs cts_4 and route_1 at global route
                driver, so the long route runs through the channels and     and repair buffers on SRAM pins join the channel's fence
                the banks' pins see up to 1.05 ns of slew
P10   high      Balanced on placement estimates, the tree's SRAM capture    A routed ECO repairs hold and slew with extracted parasitics,   Runs route_1 and route_2; sign-off slack
                pins came 0.5 ns after the gated launch registers once      and the scan inputs with the shift constraints
                extracted, and scan_in missed hold by 2.19 ns in shift
P11   medium    Nets named like the tree's inserted buffers lose their      The ECO renames such nets before it extracts                    Run route_1; STA-1652 warnings stop the ECO
                parasitics when SPEF is read back
P12   high      Under the double-width rule the router left both clock      The trunk keeps a rule of double spacing at single width, so    Runs route_2, route_3 and closure_1; sign-off
                trunk nets short of a pin, with no marker                   pin access is that of any net (route_3 had taken the rule off   routing
                                                                            and lost 0.08 ns)
P13   medium    Balanced on placement estimates, the tree keeps 0.79 ns     The routed ECO trims early branches on the extracted arrivals,  Runs cts_5, closure_1 and closure_3; make
                of skew at the slow corner once extracted                   and the SPEF of each split net is moved to its first trim       final-clock-check
                                                                            buffer (plan 11.1). Estimating the tree with the Metal4 and
                                                                            Metal5 figures was tried and dropped: 0.5 ns short of the
                                                                            extraction, and long leaves over the slew limit
P14   high      Each clock gate hangs on a leaf net, so its registers see   The routed ECO sizes the built tree up (branch buffers to       Runs cts_5, closure_1 and closure_3; make
                the gate and up to four buffer levels more (0.84 ns on      buf_16, leaves to buf_8), which took the latest extracted       final-clock-check
                route_3's latest path), and balancing delays every free     arrival from 3.454 to 3.097 ns on closure_1's ECO input.
                branch to match: falling insertion 3.512 ns against 3.5     Moving gates up the tree was tried and dropped (cts_5)
P15   medium    The kit's input pad falls in 0.68 ns at best and rises in   None in the pad. The rising tree must stay under about 2.8 ns;  Run closure_4; make final-clock-check on both
                0.13 ns, so every falling insertion is 0.65 ns above the    closure_4 reached 2.803 ns rising and 3.492 ns falling, 8 ps    edges
                rising one                                                  inside the limit, short of the 3.3 ns aimed at
P16   high      Gap fill of the GDS script left 1,526 Metal2 and Metal3     Pieces with a neck under 1 um are dropped with those that       Runs closure_1 and closure_3, sign-off drc
                pieces with a diagonal neck under the 1 um fill width       break the fill spacing
P17   high      A west pad strap's TopVia2 array lay over the ring's own    No pad-strap cut within the cut spacing of an existing array,   Runs closure_1 and closure_3, sign-off drc
                array (79 TV2 markers), and a south strap stood 0.68 um     and a strap may overlap its own net's shapes or keep the wide
                from a grid strap of its net (TM1.b)                        spacing from them
P18   medium    Three pins over their capacitance limit at the slow         Two closing rounds on the sign-off's extraction size up or      Runs closing_1 and closure_4, sign-off
                corner's 1.12 times the extracted capacitance, and 11       buffer every driver still over a limit on its extracted wire    electrical
                after the routed ECO's rerouting (closure_3)                (plan 11.3); repair_design, planning on estimates, had left
                                                                            them
P19   medium    Synthesis named 549 flops after a submodule port alias,     Every register is mapped to a kit flop before the generic       Runs placed_4 and closure_4, sign-off rtl
                and later 520 stayed unproved (flat-indexed sum arrays,     passes, and the sum arrays before the memory passes, so that
                recoded state machines, merged flops)                       each flop keeps its register's name (plan 2.1)
P20   medium    The sign-off's routing check counts the 55 port nets on     The port pins stay on the bond pads; a tool row, with a check   make top-layer and top-layer-bad
                the bond pads' TopMetal2, which the package needs           of signal and clock wiring above Metal5 in its place
P21   medium    Scan order put a synchronizer's first stage ahead of the    The clk_if part of chain 3 is cleared like a chain end, and     Crossings check on the placed design;
                lockup latch, which the crossings check fails               the chain check holds the flop ahead of the latch               make check-chains-bad
P22   medium    Sign-off hold was +0.006 ns at the fast corner with         Hold is repaired with a 0.10 ns margin in both ECO sessions,    Run closure_3, sign-off slack (+0.015 ns)
                minimum RC, and the final stage read -0.027 ns at one       and the trim's split nets keep their extracted wire
                endpoint
P23   low       The plan's estimate of about 32,000 cells is below the      The plan states the measured size by unit as the planned size   make units and make lanes (plan 2.1)
                one-lane chip's 49,667 (50,691 since P19)                   and why each unit is above its estimate (2.1)
P24   high      The routed ECO reroutes every net that it changes, and      Two closing rounds after the routed stage, each on the          Runs closing_1 and closure_4, sign-off slack
                closure_3 missed setup by 0.197 ns at four endpoints        sign-off's extraction of the database before it, touching
                afterwards                                                  only what misses (plan 11.3)
P25   medium    A tie cell for every tied pin: 8,476 ties, 1.75% of the     Flops without a reset share one RESET_B tie among up to eight   Runs placed_4 and closure_4; make utilization
                core, and utilization 55.22% against 54% +/- 1              within 40 um, which removes about 5,200 ties
P26   medium    A clock gate whose registers sit in two places drives a     Setup repair at placement cloned both such gates in closure_4,  Runs closure_3, clock_split_1 and closure_4;
                tree across the core: leaves 900 to 1,166 um from their     and each copy got a tree of its own: 130 ps at typical. The     sign-off clocks, make final-clock-check
                registers and 482 ps of clock pin slew at typical           flow does not force the split, so a later netlist may need
                                                                            it. Splitting far leaves (clock_split_1) cut closure_3's slew
                                                                            to 199 ps but left new nets unrouted, and was not taken
P27   high      The r133b repair session read placement estimates and then  The session times on placement estimates alone, holds every     Runs r133b_1 and r133b_2, sign-off slack of
                r133's extraction, which drops the estimates of the         cell of r133 and every net without a new pin, and repairs the   bsf_chip_133b
                patch's own nets: setup was reported at +0.065 ns and       new paths to a 0.3 ns setup margin; far and full nets get a
                extracted at -6.102 ns, on a 600 um cone of one-size gates  buf_4 at the driver (plan 11.4)
P28   medium    New registers on one clock leaf, scan enable net and reset  Each new load takes the nearest copy with fanout room, and a    Runs r133b_1 and r133b_2, sign-off electrical
                copy took them to fanouts of 14 to 16 against the kit's 8,  full branch's eighth sink the net above its leaves (plan 11.4)  of bsf_chip_133b
                and the snapshot and status branches have room for 7 of 8
                new sinks on their leaves
P29   low       The stage test for unmatched parasitics counted r133's      eco/r133b/spef_warnings.py accepts only the names that the      make r133b-spef-warnings-bad
                extraction of the 62 removed cells as misses                patch removed
P30   medium    The first spare placement tied only the inputs of signal    eco/r133s/place.py ties every input, clock pins included        make check-chains with CHAINS_SPARES, which
                type, so the 70 spare flops' clock pins, of type CLOCK in                                                                   left out no spare until the clocks were tied
                the kit's LEF, were left open                                                                                               (run r133s_1)
P31   low       The chain check's broken-chain fault takes the middle       The fault is planted on flops outside the spare pattern         make check-chains-bad on r133s
                flop of the database, which with spares can be a spare
                with an open output
P32   high      The release run of 1.2, with four whole sign-offs, r133m's  Release 1.2's run went through on a swap file added while it    Run closure_7 (memory sampled every 30 s); the
                ECO and the own checks side by side, needs 67 GB of         ran. The 72 GB gate that followed gave way to the memory        schedule's own check (run memory_1); not yet
                memory and swap, and the machine has 47 GB of memory        schedule of derivative review D3                                through a release run
P33   high      The derivative's first tree balanced every branch to the    Clock gates whose registers spread over more than 500 um of     Run l2_clock_1: falling insertion estimated at
                slowest gated ones, whose registers spread over up to       half perimeter are copied and their registers split between     4.004 ns on the first tree, 3.721 ns with the
                2.6 mm of half perimeter (the state-bank write data along   the copies (plan 12.7)                                          three changes; routed figures in run l2_route_1
                the column), at 4.004 ns falling on placement estimates
P34   medium    Each balance pass aimed at its own latest sink, which       Every pass aims at the latest sink of the first (plan 12.7)     Run l2_clock_1: 298 delay buffers and a latest
                crept up by 0.17 ns over eight passes as the delay                                                                          sink of 3.603 ns before, 174 and 3.460 ns after
                buffers loaded the nets that they split                                                                                     (late, derated)
P35   medium    The first legalization left state pair 2's select gates     After the first legalization every select gate on a bank        Run l2_route_1: overflow 234 at the first global
                and capture flops in two bunches at the channel's ends,     output and the flop behind it go to the x of that pin, and      route, 0 after the change
                and the first global route overflowed there by 234          are legalized again (plan 12.5)
P36   medium    r133m's sign-off survivor 95 was reported as "set_b_empty   The mutant clears set 1's flag when slot A is stored without a  make extra-proof (both proofs pass) and
                [1] stuck at 0", while the mutant clears the flag when      profile end. Two proofs show it unseen: the flags agree         extra-proof-bad; the port bench's odd_set0 and
                slot A is stored without a profile end, which no port       whenever the set is full, and iteration control ignores the     odd_set1 runs catch the flags stuck at 0 (make
                can see, so no bench can catch it                           flag of a set that is not full (verification 7.3)               extra-mutants)
P37   low       The port bench's files in tests/extra land in every         None: the copies are remade by content, and their results do    None
                revision copy, since the copy list holds tests, so a        not change
                change there remakes the copies of r133b, r133m and the
                derivative
P38   high      A repair of the gate copies' test input at the tree stage   The repair runs at the routed stage, on extraction, with        Run l2_route_2: 5,093 overflowing tiles with the
                also buffered 556 long wires and moved cells up to 830 um,  ``scan_en`` and ``test_mode`` freed for both of its electrical    tree-stage repair, none without it
                and global routing overflowed in the state column           repairs
P39   medium    The routed stage's reroute stopped on one or two tiles at   Up to ten overflowing tiles are left to the detailed router,    Run l2_route_2: two tiles, 0 DRC and 0 antenna
                state bank 2's corner (GRT-0116), and after each antenna    and each antenna round makes the guides again with the          nets after four rounds
                repair the detailed router refused the guides (DRT-0352)    overflow allowed
P40   medium    The closing round's setup repair removed a buffer, and      The closing rounds' setup repair keeps every buffer             Run l2_close_1
                the shift session then read the sign-off's SPEF with that
                net missing (STA-1650)
P41   high      The routed stage's skew trim counts 0.10 ns a buffer,       The trim counts 0.14 ns a buffer (commit a60160b, reverted      Not run: the closing rounds of run l2_close_1
                against 0.138 ns extracted, and left lane 0's branch late   until the closing rounds of this routed database had run)       run on the overshooting trim
                (skew 0.688 and 0.759 ns, falling insertion 3.551 ns)
P42   low       Survivor 92 of the derivative's draw (lane 1's sum enable   A proof on the lane and its mutated copy, assuming bins at      make extra-proof-lane (and its bad target with
                without ``stage_valid[8]``) had neither test nor proof      least four cycles apart in a pass as iteration control sends    two observable mutants); the assumption on
                                                                            them (verification 8)                                           iteration control is not proved
P43   medium    Four router reports with unprintable names were tracked at  Every global route of the derivative names its report in its    make check-paths in CI; make check-paths-bad fails
                the project root, written by the antenna rounds' global     stage folder, files are committed by name, and a path check     on a control-byte name, a stray root file and an
                routes, which named no report and so wrote at a name left   stands in CI                                                    unknown folder
                over from the first call into the session's start folder
P44   low       The derivative's unit picture had no legend                 The unit names and colours are drawn below the die              doc/images/l2_units.png (make l2-images)
P45   medium    State pair 3's capture flops came out 0.15 ns before 1% of  The tree balances on global-route parasitics, its leaves stay   Run l2_clock_2 (the branch read from the pad); run
                the sinks: the routed trim balanced the tree against a      buf_4, and the closing rounds trim the residue on the           l2_route_4: skew 0.346 / 0.399 ns and falling
                3,000 um detour of their branch's level-5 net, which the    sign-off's extraction                                           insertion 3.402 ns at slow
                reroute took back to 1,725 um
P46   medium    Utilization 55.19% against 55%: the stages added 205,737    Leaves stay buf_4 (19,400 um2). Downsizing off the critical     Run l2_area_1 (make l2-area); run l2_route_4:
                um2 to the netlist, 107,131 of it electrical repair and     paths was tried and taken out, since it shrank the state        54.77%, the aim of 54.7% missed by 0.07 point
                96,468 the clock tree                                       channels' buffers to buf_1 and the next round read -1.6 ns
P47   medium    Metal4 and its fill covered 24.2% and 24.4% of the two      The derivative's GDS step (flow_l2/gds.py) gives Metal4 gap     Run l2_fill_1: 37.7% least window, the kit's
                central 800 um windows, under the kit's 25% (M4Fil.h),      fill in its second pass, as Metal1 to Metal3 have               density and filler tables pass; run l2_signoff_4:
                because 1.2 um squares fill little of the narrow room                                                                       the whole sign-off's drc group passes, no marker
                between Metal4 routes                                                                                                       counted
P48   low       Recovery from the core reset synchronizer to state pair     Each closing round repairs setup after its clock trim, and a    Runs l2_signoff_3 and l2_close_2: -0.144 ns at
                0's capture flops had +0.057 ns at slow, and the clock and  third round without a trim repairs what the second trim moved;  u_fma.s2_flush after two rounds, +0.070 ns at slow
                area work could take it below zero                          a reset stage retimed near the state column is kept for a miss  on the sign-off's extraction after the third
P49   high      Neither release run of the derivative and of the five       Both release runs are made from clean checkouts of one commit,  Run l2_release_1 (derivative, aee379b): 3 h 41
                one-lane revisions has been made on the project's own       one after the other or in different sessions, each with its     min, peak 27.7 GB, no swap. Run closure_8
                machine, and the derivative's sign-off alone takes 2 h 8    memory record; make signoff builds the base's flow first and    (one-lane, aee379b): r133's ECO steps failed at
                min with the kit's deck on one thread                       lets the pool grow after the ECO steps (commit fc02c78)         once on the missing base database, run stopped.
                                                                                                                                            From fc02c78: run l2_release_2 (derivative) 3 h 49
                                                                                                                                            min, peak 27.3 GB, no swap, SIGNOFF OPEN; the
                                                                                                                                            one-lane run is not made yet (signoff/pending:
                                                                                                                                            release_wall_time)
P50   high      The derivative's whole sign-off gave SIGNOFF FAIL with 27   Metal4 gap fill (P47), the closing rounds of P45 and P48,       Run l2_signoff_4: SIGNOFF OPEN, 28 passed, routing
                groups passed: drc on Metal4 fill coverage, record for      and a whole sign-off with ``--record`` on the final             open on its tool row alone
                want of a recorded run (run l2_signoff_2)                   database
P51   high      A ring load that reaches the core after the next pair's A   The A start values are prepared again when the clamped start    Port runs load_width_mid_pair and
                start values are prepared and before its pair start gives   width or warm_enable differs from the one they were prepared    load_warm_mid_pair: fail on r133m, pass on r133c
                that pair the new pass limit, convergence shift and         with, and the pair change waits until they match (plan 1.1,     and the derivative's RTL (verification 7.4).
                damping with the old start width or warm-start setting,     2.3, 11.7); revision r133c and the derivative's sources         r133c's layout proved equivalent and meets
                for A and B (base to r133m and the derivative of release                                                                    setup (+0.037 ns) and hold (runs r133c_7 and
                2.0)                                                                                                                        r133c_signoff_3); the derivative signs off OPEN
                                                                                                                                            on its routing tool row alone (run l2_signoff_7)
P52   medium    The clock check read the flow's single nominal extraction   make final-clock-check reads the sign-off's per-corner          Run clock_corner_1, and l2-own-checks on run
                at slow, typical and fast, so the slow insertion on which   parasitics of each revision; the one-lane revisions' falling    l2_rebuild_4 for the derivative, which meets
                the 3.5 ns limit rests was read with 1.0 times the          insertion at slow (3.531 to 3.541 ns) is listed in              every corner. Open: the one-lane trees' falling
                capacitance                                                 signoff/pending                                                 edge at slow (3.531 to 3.541 ns)
P53   low       Interface guide 7.1 gave a hold bound as safe after a       Each sentence corrected or added where a reader looks           Chip-level RTL simulation of r133m's sources at
                second result with the first waiting, the guide and the     (interface guide 4, 5 and 7.1, integration notes 5 and 8, plan  one and two lanes and both periods for the
                integration notes called every load closer than four ring   2.3, 2.4, 6.2 and 7)                                            latencies, load spacing, reset release and first
                cycles discarded, bit 34 was not qualified for warm                                                                         boundary; text only for the rest
                starts, and the start-width floor, clock stopping, a load
                in core reset, the first slot boundary and the pair-change
                latencies were not given

====  ========  ==========================================================  ==============================================================  ==================================================

The cases of the reading of revision r133b are listed in the table below.

====  ========  ==========================================================  ==============================================================  ==================================================
ID    Severity  Failing case                                                Fix                                                             Test or run
====  ========  ==========================================================  ==============================================================  ==================================================
B1    medium    With ``pass_limit`` at 0, which is read as 9, a fit that    ``passes`` lies between 1 and the effective pass limit, which   r133b chip bench, every run (fifth word against
                ends at the limit seems to report ``passes`` as 0           is ``pass_limit`` sampled at the fit's pair start with 0 and    the model)
                                                                            values above 9 read as 9 (plan 4.6)
B2    medium    No reset is given for the results, dropped and failed       The clk_core reset clears the counts and the status snapshot,   r133b unit bench of the status path
                counts or for the ring-side status image, and "the reset    and the clk_ring reset clears the status image (plan 6.2). The  (make r133b-unit)
                of the core domain" names no pin                            counts run since the last ``rst_n`` (interface guide 4,
                                                                            integration notes 1)
B3    low       Zero in status bits 33:26 is taken for a release 1.0 part,  Bits 33:26 do not identify the revision and are used only       interface guide text only, no test
                although an r133b part reads zero there until a result      after the first result has shown an r133b part (interface
                fails                                                       guide 4)
B4    low       In a chain the order of the returned status images is not   The images return in the order written, the last chip's first,  interface guide text only, no test
                given, so one chip's revision can be applied to another     and each chip's revision comes from its own result port
                chip's image                                                (interface guide 4)
B5    medium    The chain lengths, the shift count of 2,484 cycles, the     Each figure is given by revision, r133b's from its own          Runs r133b_3 and closure_6
                pin margins and the power of the base and r133 read as      measurement (plan 1.1, 6.3, integration notes 1, 7, 9.2, 10)
                figures of all three revisions, although r133b adds scan
                registers
B6    medium    The RTL freeze and the ECO limits of plan 11.2 and the      Plan 11.2 holds for the base and r133, and plan 11.4 gives      Runs r133b_3 and closure_6
                grid of plan 10.3 assume two revisions, so r133b's RTL      r133b's rules for placement, routing, the clock tree, scan,
                change breaks them and its own ECO has no rules             limits, equivalence with the changed RTL's synthesis and the
                                                                            patched copy of the sources
B7    low       The age of the status image at a ring load is not given,    Less than six clk_ring periods (plan 7). The first figure,      r133b chip bench, long_profile: 370 status reads
                so a host cannot tell whether a count includes a given      four clk_ring plus three clk_core periods, left out the         while fits finish, each checked against the bound
                result                                                      image's own stay through one handshake loop. The chip
                                                                            bench found images over 450 ns old (run r133b_4)
B8    medium    ``failed`` is read as a counter whose difference between    ``failed`` saturates and only ``rst_n`` clears it, so it is a   r133b unit bench of the status path
                two reads gives the failures in between, which is wrong     count since reset, checked against status bit 5 of the results  (make r133b-unit)
                once it saturates                                           read (plan 7, interface guide 4)
====  ========  ==========================================================  ==============================================================  ==================================================

3. Spare cells and the metal-only change
=========================================

The cases of the reading of revisions r133s and r133m are listed in the
table below.

====  ========  ==========================================================  ==============================================================  ==================================================
ID    Severity  Failing case                                                Fix                                                             Test or run
====  ========  ==========================================================  ==============================================================  ==================================================
S1    high      Tied spares fail the chain check, a cluster on one tie      The chain check leaves out spare flops by name, and only        make check-chains and check-chains-bad with
                cell gives 15 or more loads against the kit's fanout of     while all five of their inputs are tied. At most eight pins     CHAINS_SPARES (an untied spare and a broken chain
                8, and the frozen logic item may count the new gates        to a tie cell, four tie-low cells a cluster (plan 10.4)         fail); sign-off of r133s, run r133s_1
S2    high      Spares placed beside the units that a known change          Clusters on a uniform 10 x 10 grid aimed at no unit.            eco/r133s/r133s.sha256 and the history; the
                touches, or a fallback that rebuilds r133s for it, prove    r133s is committed with the hashes of its netlist and DEF       release check of run r133s_1
                only that spares chosen for one change can make it          before the metal-only change is specified, and is not
                                                                            rebuilt for it (plan 10.4, 11.5)
S3    medium    A host cannot tell whether status bit 34 exists, since      Bit 35 reads 1 on r133m at every load and 0 on every            r133m chip bench, every read; the r133b bench
                it reads 0 on every earlier revision                        earlier revision (plan 1.1, 7)                                  checks bits 47:34 as 0
S4    medium    Spares at 2% of the cells with r133b's mix put r133s at     The budget is by area, half a point of utilization              eco/r133s/place.py stops above the budget;
                about 55.1% utilization, outside 54% +/- 1                  (17,500 um2) with ties. The 70 clusters take 15,622 um2,        make utilization and the spare goals of
                                                                            0.444% of the core (plan 10.4)                                  bsf_chip_133s, run r133s_1
S5    medium    The release run, with two more ECOs on its serial path      Each revision's sign-off and own checks start when its          Run closure_7 (release 1.2): 3 h 41 min, serial
                and r133m's sign-off after them, takes about 270 minutes    database is ready, and the serial path gets its cores first     path 221 min against the estimate of 270
                and leaves no room for a rerun
====  ========  ==========================================================  ==============================================================  ==================================================

A fresh reading of the specification change of r133m against the unchanged
sections, by a reader who saw neither the RTL nor the bench, gave the cases
below. The RTL patch already set the bit as M1 reads it.

====  ========  ==========================================================  ==============================================================  ==================================================
ID    Severity  Failing case                                                Fix                                                             Test or run
====  ========  ==========================================================  ==============================================================  ==================================================
M1    high      waited was written to need both fits ended, while a pair    waited sets at the first boundary at which the pair would       r133m chip bench, backpressure run; status unit
                changes once the running fit is known to end, so a hold     change by the rules of 2.3 but for the FIFO's room (plan 7).    bench of r133m
                after B's last pass set nothing, or set the bit a slot      2.3 now states that a pair never changes at the end of an A
                late                                                        slot that read bins, which the design has always done
M2    medium    A one-position profile with warm start under a stalled      Stated as the design's behavior (plan 7). The bench of          r133m chip bench, backpressure run: a hold after
                host never loads the next start values, so waited stays     r133m found that the design applies the start-value rule        an A result with warm start in profiles of two
                0 although the host holds the chip back                     of 2.4 at every profile length with warm start, which 2.4       (the change waits, bit 34 stays 0); no run of a
                                                                            now says                                                        one-position profile
M3    medium    The clk_core reset row named the result FIFO's read side,   The row names the spectrum FIFO's read side, the result         r133m chip bench, reset after a hold
                which is in clk_if, and left out the write side and         FIFO's write side and, in r133m, waited (plan 6.2)
                waited
M4    medium    r133m's scan chain lengths are given nowhere, so a tester   11.6 names r133m's own chain report, and its lengths go         scan shift check of r133m, run r133m_1
                loading r133b's counts misses a bit                         into the integration notes (section 13)
M5    low       11.6 asks for a lockup latch that no spare can be, and      New registers go between two registers of their own clock.      chain check and sign-off of r133m, run r133m_1
                gives no clock limit for a new clk_ring register            A clk_ring register is held by the sign-off's timing and
                                                                            clock checks (plan 11.6)
M6    low       11.6 does not keep TopMetal1 and TopMetal2 or name the      Signals on Metal2 to Metal5, clocks on the clock layers,        [frozen] layers of bsf_chip_133m; the mask list
                layers of new wires                                         TopMetal untouched (plan 11.6)
M7    low       The interface guide says that a chip's result port gives    The revision comes from the result port and bit 35              text only, no test
                its revision, which cannot tell r133m from r133b            (interface guide 4)
M8    low       The integration notes still speak of three revisions and    Five revisions, with r133s and r133m in section 13              text only, no test
                give figures for three
====  ========  ==========================================================  ==============================================================  ==================================================

5. Two-lane derivative
======================

The plan of the two-lane derivative ``bsf_chip_l2`` was read once before
design work, for faults against the budgets and at limits and mode changes.
Its cases are given in the table below and cited as derivative review D1 to
D6.

====  ========  ==========================================================  ==============================================================  ==================================================
ID    Severity  Failing case                                                Fix                                                             Test or run
====  ========  ==========================================================  ==============================================================  ==================================================
D1    high      The falling clk_core insertion cannot meet 3.5 ns on the    The budget is taken from r133m's extracted stage delays and     Tree estimate at first placement (run
                larger die: the one-lane tree reaches 3.484 ns, and the     names the changes that recover it: clock gate copies, tree      l2_clock_1); own clock check of the routed
                far state banks lie further from the pad                    sizing before the balance and a fixed balance target (plan      database at every corner and edge (run
                                                                            12.7)                                                           l2_route_1)
D2    high      A grid scaled to the core reads above 3% IR: about 1.4      Strap pitch 90 um against 120, core ring 20 um, pad straps      Own IR check of the routed database (run
                times the current through the same pads gives about 3.4%    30 um, derived from r133m's measured drop (plan 12.6)           l2_route_1)
D3    high      make signoff needed 67 GB of memory and swap in run         Each release job holds a share of a 34 GB pool from its         Run memory_1; make release-schedule and make
                closure_7 and stops at a 72 GB gate, so it cannot run on    measured peak, with 6 GB for the serial path, and make          release-job-check with their bad targets; the
                the machine's 47 GB                                         signoff-l2 runs alone and records its peak (run memory_1). Two  memory record of the next release run (not run
                                                                            sign-offs at three threads fill the pool; once the ECO steps    yet; run closure_8 stopped). Wall time estimated
                                                                            have ended the pool is 40 GB and a sign-off can take 21 GB at   at 4.9 h, under the aim of five by little
                                                                            five threads (run closure_8)                                    (signoff/pending)
D4    medium    Four chains of about 2,650 flops need clk_core flops        Three chains of about 3,400 clk_core flops and one of about     Chain check and scan shift of the derivative
                behind a second lockup latch, which the chain check         470 (plan 12.8)                                                 (run l2_signoff_1)
                forbids
D5    medium    Status bit 34 follows the part's timing: held low for       The plan claims equality for the result words only, and the     Locked chip bench on the derivative, backpressure
                200 us from reset over six spectra, r133m reads 0 and the   interface guide gives the hold bound (interface guide 7.1)      run; port bench held_single on both parts
                derivative 1
D6    low       The window was given as half the one-lane window            516 cycles is PASS + 4; the solver's worst case, counted from   Chip bench on the derivative, window and held-
                                                                            the RTL, ends in cycle 303 (plan 12.2)                          pass assertions at both periods
====  ========  ==========================================================  ==============================================================  ==================================================

A fresh reading of the derivative's new sections against the unchanged
ones, by a reader who saw neither the flow nor the RTL, gave the cases
below.

====  ========  ==========================================================  ==============================================================  ==================================================
ID    Severity  Failing case                                                Fix                                                             Test or run
====  ========  ==========================================================  ==============================================================  ==================================================
L1    high      Integration notes 14 said that sections 2 to 9 hold for     Section 14 names the sections that hold (5 to 8) and those      Open: the derivative's pad table is not written
                the derivative, but every pad stands elsewhere on the       that do not; the pad table, pin margins, power and views are
                2,847 um die (east column near x 2,617 um, south pitch      not written yet
                102 um against 94)
L2    medium    The one-lane clock, pin margin and power figures of         As L1; the derivative's figures are those of run l2_signoff_1   Run l2_signoff_1
                sections 4, 9 and 10 read as the derivative's
L3    medium    The bit 34 bound is a deadline, not a hold length: three    The guide states that the bounds are times to the waiting       Text only, no test
                words must be taken and the read pointer reach the core     change and keeps 0.1 us below them (interface guide 7.1)
                before the change
L4    medium    The bound from a result's write holds only with at most     The precondition is stated, with the 3.44 us case               Text only, no test
                one earlier result waiting; with the previous pair's two    (interface guide 7.1)
                untaken the next change waits after PASS - 54 cycles
L5    medium    The limits' 64,000 cells are below the synthesis's 75,535   Plan 12.4 states that the sign-off's bar of 1.5 times the       Sign-off size item (run l2_signoff_1)
                                                                            limit, 96,000, applies
L6    low       The first whole sign-off would run without an outline       The die-area goal of 8,110,000 um2 was in the derivative's      Sign-off goals item (run l2_signoff_1)
                limit, since the die area joins the limits only at freeze   configuration and now stands in its limits (plan 12.4)
L7    low       54% needs 69.2 steps, and 69 steps give 54.35%              Plan 12.4 says the side is rounded to the nearest step          Text only
L8    low       Plan 10.2 puts the result port in the southeast, while      Plan 10.2 gives the northeast above the state column            Runs placed_3 and l2_place_1 (unit pictures)
                both parts place it in the northeast
L9    low       142 ms holds only for the 133 MHz one-lane revisions        Plan 12 says so                                                 Text only
L10   low       A one-position pair starts after one spectrum and is not    Interface guide 7.1 limits the table to two-position pairs      Port bench held_single (verification 7.3)
                covered by the bound's table                                and gives the rule in results for one-position pairs
L11   low       The result words equal r133m's only with the same           Plan 12.1 and interface guide 7 say that the configuration is   Text only, no test
                configuration at each pair start, which falls at other      sampled at each pair start
                times on the two parts
L12   low       Plan 12.1 cited section 2.3 for the lane split and 3.3 for  References corrected to 2.1, 3.3 and 4.1                        Text only
                the 41-bit sums
====  ========  ==========================================================  ==============================================================  ==================================================
