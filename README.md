# bsf_chip: Brillouin spectrum fitter

`bsf_chip` fits a Lorentzian (center, width, peak, offset) to each 256-bin
Brillouin gain spectrum of a distributed fiber sensor by Levenberg-Marquardt,
and returns the four parameters and a status byte for every fiber position.
It is a packaged part in IHP SG13G2 with a pad ring, twelve SRAMs and one
evaluation lane. The base revision runs at 128 MHz, r133 is its 133 MHz
stepping made by a timing ECO, and r133b is r133 with a functional ECO that
adds the pass count to the fifth result word and a failed-fit count to the
status image. r133s is r133b with 70 clusters of tied spare cells, the
stepping whose base layers are made, and r133m is a change made on it in
metal and via layers alone, from those spares, that adds a result
backpressure bit and a revision mark to the status image. r133c is made on
r133m's routed database in the same way, with one more change: every field
of a pair's configuration is the one in force at its pair start. Up to r133m a
ring load between the next pair's start-value preparation and its pair
start gave that pair the new pass limit, convergence shift and damping with
the old start width or warm-start setting (specification 1.1). The specification is doc/plan.rst, doc/interface.rst gives
what a host sees at the ports, and doc/integration.rst gives what chip
integration needs, by revision.

<img src="doc/images/routed.png" width="360" alt="Routed bsf_chip: pad ring, TopMetal grid, state-bank column on the east, spectrum banks on the west">

The design is **not signed off**: the sign-off verdict of each revision is
SIGNOFF OPEN, not SIGNOFF PASS. In run closure_7, the release run of
release 1.2 (record runs/closure_7.rst), every check of the five
sign-off configurations passed except the routing item, which stands open
as a tool row: the sign-off counts the ports' pins on the bond pads'
TopMetal2 as signal wiring above Metal5. Every own check passed on the
five revisions in that run, utilization included. The clock check then
read the flow's nominal extraction at every corner. On the sign-off's own
per-corner parasitics (1.12 times the capacitance at slow) it fails on the
falling edge at slow in every one-lane revision (run clock_corner_1, next
paragraph). r133 is made by two ECO rounds on the base (one
cell added and three moved of 64,876; runs/r133_2.rst). r133b is made by a
functional ECO on r133's routed database: the changed RTL's cone, derived
from the two syntheses with every reused net proved, 32 new scan registers
on existing clock leaves, 284 cells added and 62 dead cells removed
(0.438% of r133's cells), no cell of r133 moved or resized, and its final
netlist proved equivalent to the changed RTL's synthesis (runs/r133b_3.rst).

Two further items stay open in signoff/pending because the data they need
is not available: the predecessor part's package pin list, against which
the pad order must be checked, and a package model for the simultaneous
switching of the 18 east outputs into 5 pF. A third is the falling
clk_core insertion at slow, 3.541 ns in the base, 3.535 ns in r133 and
3.531 to 3.532 ns in r133b, r133s and r133m against 3.5 ns on the
sign-off's parasitics (run clock_corner_1), where the nominal extraction
gave 3.483 to 3.492 ns. The clock pad alone falls 0.65 ns later than it
rises (plan 11.1). The released trees are kept, and the miss is listed as
`clock_insertion_slow`. The rising edge and every skew meet at every
corner.

Revisions r133s and r133m are released in 1.2 (their records are
runs/r133s_1.rst and runs/r133m_1.rst). r133s adds 1,330 spare cells in
70 clusters (15,622 um2, 0.444% of the core) with nothing of r133b moved.
r133m uses 22 of them and 2 spare diodes, changes 61 nets and the masks
Metal1 to Metal5 with their vias and no layer below, and adds, removes,
resizes and moves no cell. Setup goes from +0.084 to +0.073 ns and hold
stays at +0.043 ns. The sign-offs of both give SIGNOFF OPEN: 29 checks
passed and only the routing tool row is open.

<img src="doc/images/spares.png" width="360" alt="Spare clusters of r133s over the placed core, the spares used by r133m in red">

## Releases

The releases are given below. Each is the commit whose `make signoff`, run
in one piece from a clean clone with build/ linked to an empty folder,
rebuilt its revisions from committed files and ran their sign-offs and
every own check.

| Release | Commit | Run | Revisions | Verdicts |
|---|---|---|---|---|
| 1.0 | 18f4967 | closure_5 (runs/closure_5.rst) | base, r133 | SIGNOFF OPEN, SIGNOFF OPEN (routing tool row) |
| 1.1 | 40cafe8 | closure_6 (runs/closure_6.rst) | base, r133, r133b | SIGNOFF OPEN, SIGNOFF OPEN, SIGNOFF OPEN (routing tool row) |
| 1.2 | 21a4c11 | closure_7 (runs/closure_7.rst) | base, r133, r133b, r133s, r133m | SIGNOFF OPEN for all five (routing tool row) |
| 2.0 | fc02c78 | l2_release_2 (runs/l2_release_2.rst) for bsf_chip_l2: 3 h 49 min, peak 27.3 GB; the one-lane `make signoff` not yet made (run closure_8 of aee379b stopped) | bsf_chip_l2; base, r133, r133b, r133s, r133m to follow | SIGNOFF OPEN for bsf_chip_l2 (routing tool row), SIGNOFF FAIL under the release bars (routing the only failed check) |

Release 2.0 first stood at commit aee379b. Its derivative run (run
l2_release_1) passed, but its one-lane `make signoff` (run closure_8)
started r133's ECO steps before the base's flow had ended, so every ECO
revision failed at once and the run was stopped; the base's netlists and
DEFs it rebuilt equal release 1.2's by hash. Commit fc02c78 mends the
target and changes files that both runs read, so both are made again from
fc02c78.

Release 1.1's run started from commit 820bbda and was moved on to 40cafe8,
which changes only r133b's power table, before any step had read that
file, so it ran every file of 40cafe8 (run closure_6). It rebuilt the
three revisions in 3 h 37 min on 15 cores. The base's and r133's
netlists and DEFs equal release 1.0's by hash (`make check-release-1-0`),
and their sign-off figures are the same file. `signoff run --release` gave
SIGNOFF FAIL for the base and r133 of release 1.0 (routing the only failed
check) and SIGNOFF FAIL for r133b, with routing the only failed check
(30 passed, run closure_6). The release bars take no open row, the
tool row included, and they leave out the kit's extra DRC rules for a
release of over 10,000 cells. `make handoff` and `make pin-timing` ran on
the databases of runs closure_5 and r133b_3, whose files the release run
repeats.

Release 1.2's run rebuilt the five revisions from a clean clone of
commit 21a4c11 in 3 h 41 min on 15 cores (run closure_7). The base's, r133's and r133b's netlists and
DEFs equal release 1.1's by hash (`make check-release-1-1`), and r133s's
equal the hashes committed before r133m was specified (`make
check-r133s-hashes`). The five sign-offs, r133m's ECO and the own checks
side by side used up to 67 GB of memory and swap together, against the
machine's 47 GB of memory, and the run went through on a swap file added
while it ran. `make signoff` now stops at once where memory and swap
together are under 72 GB (`make release-memory`, added after the run). `signoff run --release` on r133m
gave SIGNOFF FAIL with 30 checks passed and routing, the tool row, the only
failed check (run closure_7).

## Targets and measured results

The table below gives each target of the specification against the
measurement of run closure_6, the release run of release 1.1. Its base and
r133 files equal those of run closure_5 (release 1.0) by hash. The clock
rows come from run clock_corner_1, on the same netlists and DEFs rebuilt
from committed files. Runs are recorded in runs/ (runs.csv and one record
per run).

| Target | Limit | Base, 7.8125 ns | r133, 7.5188 ns | r133b, 7.5188 ns |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (routing, tool row) | SIGNOFF OPEN (routing, tool row) | SIGNOFF OPEN (routing, tool row) |
| Setup, extracted, sign-off | WNS >= 0, func and shift, all corners | +0.248 ns at slow (func), all corners and modes met | +0.065 ns at slow (func), all corners and modes met | +0.084 ns at slow (func), all corners and modes met |
| Hold, extracted, sign-off | WNS >= 0, func and shift, all corners | +0.043 ns at fast, all corners and modes met | +0.043 ns at fast, all corners and modes met | +0.043 ns at fast, all corners and modes met |
| clk_core insertion from the pad, slow, sign-off parasitics (run clock_corner_1) | <= 3.5 ns both edges | 2.858 ns rising, **3.541 ns falling, over** | 2.851 ns rising, **3.535 ns falling, over** (tree frozen) | 2.847 ns rising, **3.531 ns falling, over** (32 sinks added on existing leaves) |
| clk_core skew, register and SRAM pins, sign-off parasitics (run clock_corner_1) | <= 0.6 ns every corner | 0.411 / 0.508 ns at slow, 0.248 / 0.340 ns at typical, 0.205 / 0.247 ns at fast (rising / falling) | 0.408 / 0.506 ns at slow, 0.250 / 0.340 ns at typical, 0.206 / 0.247 ns at fast | 0.403 / 0.501 ns at slow, 0.255 / 0.337 ns at typical, 0.203 / 0.247 ns at fast |
| Clock pin slew at typical (sign-off) | <= 150 ps | pass | pass (130 ps) | pass |
| Slew, capacitance and fanout (sign-off) | Liberty and SDC limits, 1.12 x C at slow | no pin over | no pin over | no pin over |
| DRC on the kit deck, LVS, antennas | clean | 0 markers counted (799 Pad.fR markers inside the kit pad cells are not counted by the sign-off), LVS and antennas clean | 0 markers counted, LVS and antennas clean | 0 markers counted, LVS and antennas clean |
| RTL comparison (sign-off rtl), equivalence, gate-level bench | every register proved, equal, pass | pass (7,917 registers) | pass; [frozen] ports, pins, outline, logic, clock tree and TopMetal layers unchanged; Metal5 straps equal (make check-metal5) | pass (7,940 registers) against the changed RTL and its synthesis; [frozen] ports, pins, outline, placement (62 dead cells removed), clock tree (32 sinks added) and TopMetal layers; Metal5 straps equal to r133's |
| Routing layers of signals | Metal1 to Metal5 | no wire or via above Metal5 (make top-layer); the sign-off counts the bond pad terminals (tool row) | same | same |
| Core utilization | 54% +/- 1 | 54.22% | 54.22% | 54.33% |
| Die area (goal at RTL freeze) | <= 6,950,000 um2 | 6,943,225 um2 | same | same |
| Static IR drop | <= 3% (2.85% in the base) | own check 2.337% VDD, 2.246% VSS; sign-off 0.342% / 0.367% | own check 2.425% VDD, 2.333% VSS; sign-off 0.354% / 0.381% | own check 2.426% VDD, 2.333% VSS; sign-off 0.355% / 0.382% |
| TopMetal2 wide-line spacing | 5 um over 50 um | no fault | no fault | no fault |
| Scan chains | 4 chains, shift through each | 2,484 / 2,484 / 2,482 / 458 flops, pass | same chains, pass on its netlist | 2,492 / 2,492 / 2,490 / 466 flops, pass on its netlist |
| Outputs known after reset (Icarus, four-state) | no x or z | pass on RTL and the synthesized netlist | pass on RTL and its routed netlist | pass on the changed RTL and its routed netlist |
| Power at the workload | (no limit) | 47.5 mW (typical, workload) | 49.3 mW (clk_core at 7.5188 ns) | 49.5 mW (clk_core at 7.5188 ns) |
| Cycles per position x lanes / 2 | <= 4,608 | 4,608 (9,216 at one lane) | same | same |
| Added and moved cells of the ECO | < 2% of the base (r133); r133b goal 0.5% of r133 | (base) | 4 of 64,876 (0.006%, eco/finish.tcl); sign-off goal 0.0046% | 284 added, none moved, 62 removed, of 64,877 (0.438%, eco/finish.tcl); sign-off goal 0.404% (262 added; the sign-off leaves out the 22 antenna diodes) |
| Size | plan: 50,691 cells (plan 2.1) | 50,689 logic cells (sign-off size; limit 96,000) | same | 50,728 logic cells (sign-off size) |
| Mutants caught, coverage | signoff bars | pass | pass | pass (27 of 30, 20 of 20; 99.7% lines); 20 of 20 mutants of the changed lines (make r133b-mutants) |

The figures of the two revisions added in release 1.2 are given below, from
runs r133s_1 and r133m_1. The release run closure_7 gave the same files
and sign-off figures.

| Target | Limit | r133s, 7.5188 ns | r133m, 7.5188 ns |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: routing (tool row) only; 29 passed, frozen (logic and placement included) and goals | SIGNOFF OPEN: routing (tool row) only; 29 passed, frozen with base layers, equiv and goals included |
| Change | r133s: spares in free sites, nothing of r133b moved; r133m: metal only | 70 clusters, 1,330 cells, 15,622 um2 (0.444% of the core, budget 0.5 point); 0 moved, resized or removed | 22 spares and 2 spare diodes used, 61 nets; no cell added, removed, resized or moved |
| Setup, hold (plain STA, own extraction) | >= 0 | +0.084 ns, +0.043 ns | +0.073 ns, +0.043 ns |
| clk_core insertion, slow, sign-off parasitics (run clock_corner_1) | <= 3.5 ns both edges | 2.847 / **3.532 ns, over** | 2.847 / **3.532 ns, over** |
| clk_core skew, sign-off parasitics | <= 0.6 ns every corner | 0.403 / 0.501 ns slow, 0.255 / 0.337 typical, 0.203 / 0.247 fast | 0.403 / 0.500 ns slow, 0.247 / 0.337 typical, 0.203 / 0.247 fast |
| Core utilization | 54% +/- 1 | 54.75% (sign-off 54.83%) | same cells |
| Static IR drop, own check | <= 3% | 2.433% VDD, 2.333% VSS | 2.433% VDD, 2.328% VSS |
| Scan chains | 4 chains, shift through each | r133b's, spares left off, pass | 2,493 / 2,492 / 2,491 / 467, pass |
| Layers changed | r133m: none below Metal1 | all | Metal1 to Metal5 and vias (make r133m, masks.txt) |

r133c (`make r133c`, eco/r133c.mk, sign-off configuration
signoff/bsf_chip_133c.toml) is not released. It meets setup and hold at
every corner and mode on the sign-off's extraction: +0.037 ns setup at slow
(func), on r133m's own path from pair_pick[0] to stored[58], and +0.044 ns
hold at fast (run r133c_7, the fifth attempt; runs r133c_2 to r133c_6
missed). The worst path through the mend's spares has +0.834 ns. Its whole
sign-off (run r133c_signoff_3) gives SIGNOFF OPEN with 29 groups passed,
slack, equivalence, gate-level simulation, LVS and DRC among them, and
routing open on its tool row alone, as on every released revision. Its function checks
pass: the chip bench, coverage and mutants of `make r133c-function`, the
unit benches, 4 of 4 mutants of the changed lines, and the port runs that
load the ring between a pair's start-value preparation and its start, which
fail on r133m (`make extra-r133m-fault`). It is made from r133m's routed
database by eco/r133c/mend.py, which builds the comparison of the prepared
and the loaded start width and warm-start setting on r133m's netlist and
gates a_ready where it enters the pair change, past that logic's first
gates, and by eco/r133c/place.py, which chooses the 68 spares of the cone
and the 9 spare buf_4 that drive its long nets on a slow-corner estimate
with each stage's input slew. 146 nets are routed in metal and via layers
alone. Its own checks pass except the clock check, whose falling-edge
insertion at slow is 3.532 ns, as on r133s, whose tree it keeps.

<img src="doc/images/r133c_spares.png" width="360" alt="r133s's spare clusters with the spares that r133m and r133c use (make r133c-picture, run r133c_7)">

## Two-lane derivative

`bsf_chip_l2` is the fitter with both evaluation lanes, at 7.5188 ns from
its first run: 4,608 core cycles per position and 70.96 ms for a profile of
2,048 positions, against 9,216 cycles and 142 ms on the one-lane
revisions. It keeps the package, pinout and twelve SRAMs and has its own
outline (specification section 12). Its sources are r133c's with one patch,
l2/rtl.patch (`LANES = 2`), and its flow is flow_l2/. The one-lane
revisions base to r133m stay as released in 1.2, and `make
check-release-sources` holds every file that their release run reads to
release 1.2 by hash.

The derivative's sources take the r133c patch, so every field of a pair's
configuration is the one in force at its pair start. Its layout at the head
of main (run l2_rebuild_4) holds each pair's bit of the pair select in its
state channel's fence, with a clock buffer of its own, and it meets setup
and hold at sign-off.

<img src="doc/images/l2_routed.png" width="360" alt="Final bsf_chip_l2 after its closing rounds (run l2_rebuild_4): state column on the east, the two lanes' spectrum pairs at the ends of the west edge">

The derivative's whole sign-off on run l2_rebuild_4 (run l2_signoff_7)
gives **SIGNOFF OPEN**, not SIGNOFF PASS: 28 groups pass, equivalence,
gate-level simulation, clocks, slack, LVS and DRC among them, and routing
is open on its tool row alone (the bond pads' TopMetal2 terminals, listed
in signoff/pending). The clock slew miss of run l2_signoff_5 is mended by a
clock buffer of its own for each pair select register (run l2_rebuild_4),
and every own check passes on the same database, the clock check at every
corner included. Release 2.0's derivative (commit fc02c78, runs
l2_signoff_4 and l2_release_2) gave SIGNOFF OPEN with the routing tool row
alone, and takes a pair's start width and warm-start setting at its
start-value preparation, as r133m does. The figures below come from the
runs that the run column names.

| Target | Limit | bsf_chip_l2 | Run |
|---|---|---|---|
| Bench, locked testbench | 12 runs pass | 17 of 17 items pass, `FIGURE lanes 2`, 4,608 cycles per position, 70.96 ms a profile | l2_signoff_5 |
| Coverage, mutants | signoff bars | pass (coverage 3 of 3, mutants 2 of 2 items) | l2_signoff_5 |
| Synthesis | at most 96,000 cells | 75,692 cells | l2_signoff_5 |
| Outline | square core at 54% +/- 1, die at most 8,110,000 um2 | core 2,086.56 um, die 2,847 um (8,105,409 um2) | l2_floorplan_1 |
| Placed setup, slow, OCV and uncertainty | func >= -0.376 ns, shift met | +0.040 ns func | l2_rebuild_3 (placement kept by l2_rebuild_4) |
| Global route | no overflow | 0 overflow, worst slack +0.166 ns | l2_rebuild_3 (kept by l2_rebuild_4) |
| Detailed route | clean | one open tie net rerouted by the connect stage | l2_rebuild_4 |
| clk_core insertion, slow, sign-off parasitics | <= 3.5 ns both edges | 2.746 ns rising, 3.422 ns falling | l2-own-checks on l2_rebuild_4 |
| clk_core skew, sign-off parasitics | <= 0.6 ns every corner | 0.329 / 0.390 ns slow, 0.223 / 0.272 typical, 0.167 / 0.197 fast | l2-own-checks on l2_rebuild_4 |
| Clock pin slew (sign-off) | <= 150 ps at typical | met (clocks 19 of 19 items) | l2_signoff_7 |
| Scan chains | three of about 3,400 and one of about 470 | 3,410 / 3,410 / 3,408 / 467, shift simulation passes | l2-own-checks on l2_rebuild_4 |
| Spares | half a point of the core | 91 clusters, 1,729 cells, 20,309 um2 (0.466%) | l2_floorplan_1, spec 12.8 |
| Core utilization, own check | 54% +/- 1 | 54.56% | l2-own-checks on l2_rebuild_4 |
| Static IR drop, own check | <= 3% | 2.237% VDD, 2.360% VSS | l2-own-checks on l2_rebuild_4 |
| Pin margins | >= 0 | 2.643 ns least setup (result outputs, slow), 0.369 ns least hold (ring inputs, fast) | l2-pin-timing on l2_rebuild_4 |
| Setup, hold, sign-off | WNS >= 0, func and shift, all corners | +0.051 ns setup at slow (func), +0.031 ns hold at fast, every corner and mode met (slack 39 of 39 items) | l2_signoff_7 |
| DRC, LVS, antennas (sign-off) | clean | 0 markers counted (799 Pad.fR markers inside the kit pad cells are not counted by the sign-off), LVS (24 of 24 items) and antennas clean | l2_signoff_7 |
| Power (sign-off, workload, typical) | reported | 81.09 mW (power 5 of 5 items) | l2_signoff_7 |
| Whole sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 28 groups passed, routing open on its tool row alone | l2_signoff_7 |

The stage-by-stage area (``make l2-area``) and the fixes that took
utilization from 55.19% to 54.77% are in runs l2_area_1 and l2_route_4, and
run l2_rebuild_4 ends at 54.56%, under the aim of 54.7%. The clock was read from the pad in
run l2_clock_2: the routed trim had balanced the tree against a routing
detour that its own reroute took back, so the first two closing rounds now
trim the residue on the sign-off's extraction, and a third round without a
trim repairs what the second round's trim moved (-0.144 ns at slow on the
sign-off's extraction before it, run l2_signoff_3). `make handoff-l2` writes the
derivative's hand-off views (integration notes 14.6). The one-lane release
run's memory schedule is in runs memory_1 and closure_8; that run of release 2.0 has not
been made, and its estimate of about 4.9 hours (signoff/pending,
release_wall_time) stands unmeasured.

CI (`.ci/run`) passed in 1,696 s (28 min 16 s) from a clean clone of
commit 65e6486 with an empty HOME and build/ linked to an empty folder, with
nothing else running on this machine, over the aim of 20 minutes (an
earlier run, from 72d48ef while a sign-off used three cores, took 1,285 s;
the cause of the difference was not traced). r133c's function checks, unit benches, mutants and port runs are
part of `make ci`, and no check has been taken out to win the time back;
signoff/pending lists it as `ci_time`.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD platform in
`$FLOW_HOME/platforms/ihp-sg13g2`. Only `signoff`'s verdict SIGNOFF PASS
counts as sign-off. The sign-off's routing check counts the ports' pins on
the bond pads' TopMetal2 as signal wiring above Metal5. That item stands
open as a tool row in signoff/pending, and `make top-layer` checks in its
place that no signal or clock wire or via of the routed database lies above
Metal5. The item was run again with `signoff` 1.6d on the base and the
derivative and still counts the 55 bond-pad terminals.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/bsf_chip.toml --only lock,design,bench,coverage,mutants`,
the same checks of revisions r133b and r133m (`make r133b-function` and
`make r133m-function`), their unit benches and their mutants of the changed
lines with their do-nothing mutants, the flow through global
placement (which stops on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, the floorplan check and the chain check,
each with its planted faults, and `make check-paths`, which holds every
tracked path to printable ASCII in a known folder, with its bad target,
and the release run's memory schedule checks (`make release-schedule` and
`make release-job-check`), with theirs.
Other targets:

| Target | Result |
|---|---|
| `make bench` | the chip testbench, all runs |
| `make unit` | the unit benches of lane, solver, control and interface units |
| `make model-test` | the reference model's own tests |
| `make lanes` | synthesis at one and two lanes, with cell counts |
| `make units` | cells by unit at one and two lanes, from a synthesis that keeps the units |
| `make flow` | synthesis, floorplan, grid, placement with scan stitching and shared ties, clock trees, global and detailed routing, the routed ECO, two closing rounds on the sign-off's extraction, the final database and the GDS, each stage in build/flow |
| `make views` | Liberty views at slow, typical and fast; `make final` also writes the netlist, DEF, LEF, SPEF and SDC |
| `make images` | doc/images/placed.png, routed.png, congestion.png, clock_tree.png and spares.png, and the derivative's l2_placed.png, l2_routed.png, l2_units.png, l2_congestion.png and l2_clock_tree.png (after its clock check) |
| `make signoff` | the memory schedule's check, then the flow and the views with the function checks of r133m and r133c beside them, then the ECO rounds and the r133b, r133s, r133m and r133c ECOs, whole `signoff run --record` runs of the six configurations, and every own check with its bad-input target on the six revisions (`REV=build/r133` points a check at a revision, and the clock check reads the sign-off extraction named by `CLOCK_SO`); each sign-off and check starts when its database is ready and its share of a 34 GB memory pool is free, the pool grows to 40 GB once the ECOs of r133m and r133c have ended and a sign-off that starts then runs at five threads where 21 GB are free (runs memory_1 and closure_8), and build/memory.log records each job's peak |
| `make r133` | the ECO rounds of the 133 MHz revision on the base's final database (eco/eco.mk) |
| `make r133b` | revision r133b on r133's final database (eco/r133b.mk): the patched copy of the sources, its synthesis, the derived patch, its edits, repair and routing, and the timing before and after |
| `make r133b-bench`, `r133b-unit`, `r133b-mutants` | r133b's chip bench, unit benches and mutants of the changed lines, on the patched copy |
| `make check-release-1-0` | the base's and r133's netlists and DEFs against the hashes of release 1.0 |
| `make r133s` | revision r133s on r133b's final database (eco/r133s.mk): the spare clusters, the tie routing, the timing before and after |
| `make r133m` | revision r133m on r133s's final database (eco/r133m.mk): the changed RTL's synthesis, the cone derived against r133s's netlist and mapped onto spare types, the edits on spares, the routing of the changed nets and the mask list |
| `make r133m-bench`, `r133m-unit`, `r133m-mutants` | r133m's chip bench, unit benches and mutants of the changed lines |
| `make r133c` | revision r133c on r133m's routed database (eco/r133c.mk): the mend derived on r133m's netlist and checked at every endpoint against the synthesis of r133c's RTL, mapped onto spare types, its spares and buffers chosen by eco/r133c/place.py, and routed in metal, with the timing before and after and the mask list; `make r133c-picture` draws doc/images/r133c_spares.png |
| `make r133c-function`, `r133c-unit`, `r133c-mutants` | r133c's function checks in the sign-off, its unit benches, and the mutants of its changed lines, caught by the port runs |
| `make check-release-1-1`, `check-r133s-hashes` | the earlier revisions' netlists and DEFs against release 1.1's hashes, and r133s's against its committed ones |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode of the three revisions, with a manifest, in build/handoff |
| `make check-release-sources` | every file of release 1.2 that `make signoff` reads for the five one-lane revisions against its committed hash (eco/release_1_2_sources.sha256, written by scripts/release_sources.py); its bad target changes a copy of one script |
| `make release-schedule` | the release run's memory schedule against its budget of 40 GB and the measured peaks; its bad target is run closure_7's schedule, shares under the peaks and two five-thread sign-offs |
| `make release-job-check` | the memory pool of scripts/release_job.py on stand-in jobs: shares before and after the pool grows, five-token jobs kept apart, a share over the pool refused; its bad target is a pool that never grows |
| `make l2-source`, `l2-function`, `l2-flow` | the two-lane derivative: its patched copy of the sources, its function checks, and its flow to GDS in build/l2/flow (l2/l2.mk, flow_l2/) |
| `make signoff-l2` | the derivative alone: flow, views, the whole sign-off run with `--record` beside every own check, then `signoff run --release` on the same database, with the memory of each recorded in build/l2/memory.log |
| `make handoff-l2`, `l2-area` | the derivative's hand-off folder build/handoff/l2 (GDS, DEF, LEF, netlist, SPEF and Liberty per corner, SDC per mode, manifest), and its cells and area added by stage and purpose |
| `make l2-pin-timing`, `l2-views`, `l2-own-checks` | the derivative's pin margins on the sign-off's extraction, its Liberty views a corner a session, and its own checks with their bad-input targets, on build/l2/flow/final (`L2_REV=FOLDER` for another copy) |
| `make extra-checks`, `extra-proof` | the port bench of odd profiles, a held host and ring loads during a pair on r133m, r133c and the derivative (the two mid-pair loads must fail on r133m), its mutants, and the proofs that the loader mutant of verification 7.3 cannot be seen |

Each stage reruns only when the content of its inputs changes, and the ECO
rounds rerun when the base's database changes. `build/` may be a link to a
scratch folder. In run closure_5 the flow took 76 min from synthesis to the
views on eight threads (detailed routing 19 min, the routed ECO 21 min, the
closing rounds 22 min), and each sign-off run about 47 min, most of it in
the kit's DRC deck. Stage times are in the run records. CI
(`.ci/run` with an empty HOME, from a clean clone of commit 40cafe8) passed
in 16 min 6 s on seven cores, beside the release run on the same machine.
With r133m's function checks added and the mutants of the changed lines
run three at a time, it passed in 16 min 18 s on an idle machine from a
clean clone of commit 08aef96 (run closure_7).

## RTL freeze

The RTL is frozen at commit 04d5656, whose placed timing at 7.5188 ns met
the freeze gate (+0.328 ns, run cts_3). After freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

The derivative's RTL, r133m's sources with l2/rtl.patch as committed in
ad79872, is frozen from its first whole sign-off (run l2_signoff_1). Its
placed timing met the gate of specification 12.4 without an RTL change,
and none of the sign-off's failing items calls for one. A later change of
l2/rtl.patch needs a reason from a report, a review or a failing test.
