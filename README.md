# bsf_chip: Brillouin spectrum fitter

`bsf_chip` fits a Lorentzian (center, width, peak, offset) to each 256-bin
Brillouin gain spectrum of a distributed fiber sensor by Levenberg-Marquardt,
and returns the four parameters and a status byte for every fiber position.
It is a packaged part in IHP SG13G2 with a pad ring, twelve SRAMs and one
evaluation lane, clocked at 128 MHz, with a timing ECO to 133 MHz. The
specification is doc/plan.rst, doc/interface.rst gives what a host sees at
the ports, and doc/integration.rst gives what chip integration needs.

<img src="doc/images/routed.png" width="360" alt="Routed bsf_chip: pad ring, TopMetal grid, state-bank column on the east, spectrum banks on the west">

The base is **not signed off**: its sign-off verdict is SIGNOFF OPEN, not
SIGNOFF PASS. In run closure_4 (a clean clone of commit 84b06ff, moved to
99b67bf for its second pass, record runs/closure_4.rst) every check of
`signoff run signoff/bsf_chip.toml` passed except the routing item, which
stands open as a tool row: the sign-off counts the ports' pins on the bond
pads' TopMetal2 as signal wiring above Metal5. Every own check passed,
clock insertion and skew at every corner on both edges and utilization
included. The 133 MHz revision r133 is made by two ECO rounds on that base
(4 of 64,876 cells added or moved, setup +0.065 ns at 7.5188 ns on the
sign-off's extraction); its own sign-off run of closure_4 had not finished
when this table was written.

## Targets and measured results

The table below gives each target of the specification against the
measurement of run closure_4. Runs are recorded in runs/ (runs.csv and one
record per run).

| Target | Limit | Base, 7.8125 ns | r133, 7.5188 ns |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (routing, tool row) | not yet run in closure_4 |
| Setup, extracted, sign-off | WNS >= 0, func and shift, all corners | +0.248 ns at slow (func), all corners and modes met | not yet run in closure_4 |
| Hold, extracted, sign-off | WNS >= 0, func and shift, all corners | +0.043 ns at fast, all corners and modes met | not yet run in closure_4 |
| clk_core insertion from the pad, slow | <= 3.5 ns both edges | 2.803 ns rising, 3.492 ns falling | not yet run in closure_4 |
| clk_core skew, register and SRAM pins | <= 0.6 ns every corner | 0.427 / 0.531 ns at slow, 0.248 / 0.340 ns at typical, 0.206 / 0.244 ns at fast (rising / falling) | not yet run in closure_4 |
| Clock pin slew at typical (sign-off) | <= 150 ps | pass | not yet run in closure_4 |
| Slew, capacitance and fanout (sign-off) | Liberty and SDC limits, 1.12 x C at slow | no pin over | not yet run in closure_4 |
| DRC on the kit deck, LVS, antennas | clean | 0 markers counted (799 Pad.fR markers inside the kit pad cells are not counted by the sign-off), LVS and antennas clean | not yet run in closure_4 |
| RTL comparison (sign-off rtl), equivalence, gate-level bench | every register proved, equal, pass | pass (7,917 registers) | not yet run in closure_4 |
| Routing layers of signals | Metal1 to Metal5 | no wire or via above Metal5 (make top-layer); the sign-off counts the bond pad terminals (tool row) | same |
| Core utilization | 54% +/- 1 | 54.22% | not yet run in closure_4 |
| Die area (goal at RTL freeze) | <= 6,950,000 um2 | 6,943,225 um2 | same |
| Static IR drop | <= 3% (2.85% in the base) | own check 2.337% VDD, 2.246% VSS; sign-off 0.342% / 0.367% | not yet run in closure_4 |
| TopMetal2 wide-line spacing | 5 um over 50 um | no fault | not yet run in closure_4 |
| Scan chains | 4 chains, shift through each | 2,484 / 2,484 / 2,482 / 458 flops, pass | not yet run in closure_4 |
| Outputs known after reset (Icarus, four-state) | no x or z | pass on RTL and the synthesized netlist | not yet run in closure_4 |
| Power at the workload | (no limit) | 47.5 mW (typical, workload) | not yet run in closure_4 |
| Cycles per position x lanes / 2 | <= 4,608 | 4,608 (9,216 at one lane) | same |
| Added and moved cells of the ECO | < 2% of the base | | 4 of 64,876 (0.006%) |
| Size | plan: 50,691 cells (plan 2.1) | 50,689 logic cells (sign-off size; limit 96,000) | same |
| Mutants caught, coverage | signoff bars | pass | not yet run in closure_4 |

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
scratch folder. In run closure_4 the flow took 85 min from synthesis to the
views on eight threads (detailed routing 22 min, the routed ECO 23 min, the
closing rounds 24 min), and each sign-off run about 50 to 70 min, most of
it in the kit's DRC deck. Stage times are in the run records. CI
(`.ci/run` with an empty HOME) passed in 5 min 26 s on six cores
(commit a874fd7).

## RTL freeze

The RTL is frozen at commit 04d5656, whose placed timing at 7.5188 ns met
the freeze gate (+0.328 ns, run cts_3). After freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
