# bsf_chip: Brillouin spectrum fitter

`bsf_chip` fits a Lorentzian (center, width, peak, offset) to each 256-bin
Brillouin gain spectrum of a distributed fiber sensor by Levenberg-Marquardt,
and returns the four parameters and a status byte for every fiber position.
It is a packaged part in IHP SG13G2 with a pad ring, twelve SRAMs and one
evaluation lane, clocked at 128 MHz, with a timing ECO to 133 MHz. The
specification is doc/plan.rst, doc/interface.rst gives what a host sees at
the ports, and doc/integration.rst gives what chip integration needs.

<img src="doc/images/routed.png" width="360" alt="Routed bsf_chip: pad ring, TopMetal grid, state-bank column on the east, spectrum banks on the west">

The design is **not signed off**: the sign-off verdict of both revisions is
SIGNOFF OPEN, not SIGNOFF PASS. In run closure_5, the release run (`make
signoff` in one piece from a clean clone of commit 18f4967, record
runs/closure_5.rst), every check of `signoff run signoff/bsf_chip.toml`
passed except the routing item, which stands open as a tool row: the
sign-off counts the ports' pins on the bond pads' TopMetal2 as signal
wiring above Metal5. Every own check passed, clock insertion and skew at
every corner on both edges and utilization included. The 133 MHz revision
r133 is made by two ECO rounds on that base (one cell added and three moved
of 64,876, 0.006%; record runs/r133_2.rst), and its own sign-off
(`signoff/bsf_chip_133.toml`) is SIGNOFF OPEN in the same way: 29 checks
passed, the [frozen] table and the revision's goals among them, with only
the routing tool row open. Every own check of the revision passed too.

Two further items stay open in signoff/pending because the data they need
is not available: the predecessor part's package pin list, against which
the pad order must be checked, and a package model for the simultaneous
switching of the 18 east outputs into 5 pF. The falling clk_core insertion
meets its 3.5 ns limit by only 8 ps at the slow corner, since the clock
pad alone falls 0.65 ns later than it rises (plan 11.1).

## Targets and measured results

The table below gives each target of the specification against the
measurement of run closure_5 at commit 18f4967, whose files and figures
equal those of run closure_4. Runs are recorded in runs/ (runs.csv and one
record per run).

| Target | Limit | Base, 7.8125 ns | r133, 7.5188 ns |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (routing, tool row) | SIGNOFF OPEN (routing, tool row) |
| Setup, extracted, sign-off | WNS >= 0, func and shift, all corners | +0.248 ns at slow (func), all corners and modes met | +0.065 ns at slow (func), all corners and modes met |
| Hold, extracted, sign-off | WNS >= 0, func and shift, all corners | +0.043 ns at fast, all corners and modes met | +0.043 ns at fast, all corners and modes met |
| clk_core insertion from the pad, slow | <= 3.5 ns both edges | 2.803 ns rising, 3.492 ns falling | 2.797 ns rising, 3.487 ns falling (tree frozen) |
| clk_core skew, register and SRAM pins | <= 0.6 ns every corner | 0.427 / 0.531 ns at slow, 0.248 / 0.340 ns at typical, 0.206 / 0.244 ns at fast (rising / falling) | 0.425 / 0.529 ns at slow, 0.250 / 0.340 ns at typical, 0.207 / 0.244 ns at fast |
| Clock pin slew at typical (sign-off) | <= 150 ps | pass | pass (130 ps) |
| Slew, capacitance and fanout (sign-off) | Liberty and SDC limits, 1.12 x C at slow | no pin over | no pin over |
| DRC on the kit deck, LVS, antennas | clean | 0 markers counted (799 Pad.fR markers inside the kit pad cells are not counted by the sign-off), LVS and antennas clean | 0 markers counted, LVS and antennas clean |
| RTL comparison (sign-off rtl), equivalence, gate-level bench | every register proved, equal, pass | pass (7,917 registers) | pass; [frozen] ports, pins, outline, logic, clock tree and TopMetal layers unchanged; Metal5 straps equal (make check-metal5) |
| Routing layers of signals | Metal1 to Metal5 | no wire or via above Metal5 (make top-layer); the sign-off counts the bond pad terminals (tool row) | same |
| Core utilization | 54% +/- 1 | 54.22% | 54.22% |
| Die area (goal at RTL freeze) | <= 6,950,000 um2 | 6,943,225 um2 | same |
| Static IR drop | <= 3% (2.85% in the base) | own check 2.337% VDD, 2.246% VSS; sign-off 0.342% / 0.367% | own check 2.425% VDD, 2.333% VSS; sign-off 0.354% / 0.381% |
| TopMetal2 wide-line spacing | 5 um over 50 um | no fault | no fault |
| Scan chains | 4 chains, shift through each | 2,484 / 2,484 / 2,482 / 458 flops, pass | same chains, pass on its netlist |
| Outputs known after reset (Icarus, four-state) | no x or z | pass on RTL and the synthesized netlist | pass on RTL and its routed netlist |
| Power at the workload | (no limit) | 47.5 mW (typical, workload) | 49.3 mW (clk_core at 7.5188 ns) |
| Cycles per position x lanes / 2 | <= 4,608 | 4,608 (9,216 at one lane) | same |
| Added and moved cells of the ECO | < 2% of the base | (base) | 4 of 64,876 (0.006%, eco/finish.tcl); sign-off goal 0.0046% |
| Size | plan: 50,691 cells (plan 2.1) | 50,689 logic cells (sign-off size; limit 96,000) | same |
| Mutants caught, coverage | signoff bars | pass | pass |

## Release

Release 1.0 is commit 18f4967. Its `make signoff` (run closure_5), run in
one piece from a clean checkout with build/ linked to an empty folder,
rebuilt both revisions from committed files and ran both sign-offs and
every own check in 2 h 44 min on 15 cores. Both verdicts are SIGNOFF OPEN
with only the routing tool row open, so release 1.0 is the best routed
database and is not signed off. `signoff run --release` on both
configurations of closure_5 gave SIGNOFF FAIL, with routing as the only
failed check (29 checks passed for the base, 30 for r133), since the
release bars take no open row, the tool row included. It ran without the
kit's extra DRC rules, which it leaves out for a release of over 10,000
cells. `make handoff` and `make pin-timing` ran on the databases of
closure_5.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD platform in
`$FLOW_HOME/platforms/ihp-sg13g2`. Only `signoff`'s verdict SIGNOFF PASS
counts as sign-off. The sign-off's routing check counts the ports' pins on
the bond pads' TopMetal2 as signal wiring above Metal5. That item stands
open as a tool row in signoff/pending, and `make top-layer` checks in its
place that no signal or clock wire or via of the routed database lies above
Metal5.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/bsf_chip.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement (which stops on an unconstrained endpoint,
an unmatched constraint, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, the floorplan check and the
chain check, each with its planted faults. Other targets:

| Target | Result |
|---|---|
| `make bench` | the chip testbench, all runs |
| `make unit` | the unit benches of lane, solver, control and interface units |
| `make model-test` | the reference model's own tests |
| `make lanes` | synthesis at one and two lanes, with cell counts |
| `make units` | cells by unit at one and two lanes, from a synthesis that keeps the units |
| `make flow` | synthesis, floorplan, grid, placement with scan stitching and shared ties, clock trees, global and detailed routing, the routed ECO, two closing rounds on the sign-off's extraction, the final database and the GDS, each stage in build/flow |
| `make views` | Liberty views at slow, typical and fast; `make final` also writes the netlist, DEF, LEF, SPEF and SDC |
| `make images` | doc/images/placed.png, routed.png, congestion.png and clock_tree.png |
| `make signoff` | the flow, the views, the ECO rounds, whole `signoff run --record` runs of both configurations side by side, and every own check with its bad-input target on both revisions (`REV=build/r133` points a check at the revision) |
| `make r133` | the ECO rounds of the 133 MHz revision on the base's final database (eco/eco.mk) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode of both revisions, with a manifest, in build/handoff |

Each stage reruns only when the content of its inputs changes, and the ECO
rounds rerun when the base's database changes. `build/` may be a link to a
scratch folder. In run closure_5 the flow took 76 min from synthesis to the
views on eight threads (detailed routing 19 min, the routed ECO 21 min, the
closing rounds 22 min), and each sign-off run about 47 min, most of it in
the kit's DRC deck. Stage times are in the run records. CI
(`.ci/run` with an empty HOME) passed in 3 min 39 s on seven cores
(commit d87d6f5).

## RTL freeze

The RTL is frozen at commit 04d5656, whose placed timing at 7.5188 ns met
the freeze gate (+0.328 ns, run cts_3). After freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
