# bsf_chip: Brillouin spectrum fitter

`bsf_chip` fits a Lorentzian (center, width, peak, offset) to each 256-bin
Brillouin gain spectrum of a distributed fiber sensor by Levenberg-Marquardt,
and returns the four parameters and a status byte for every fiber position.
It is a packaged part in IHP SG13G2 with a pad ring, twelve SRAMs and one
evaluation lane, clocked at 128 MHz, with a timing ECO to 133 MHz. The
specification is doc/plan.rst, doc/interface.rst gives what a host sees at
the ports, and doc/integration.rst gives what chip integration needs.

<img src="doc/images/routed.png" width="360" alt="Routed bsf_chip: pad ring, TopMetal grid, state-bank column on the east, spectrum banks on the west">

The design is **not signed off**. The flow runs in one piece from a clean clone to a
routed, filled GDS with scan chains, and the whole `signoff` run of that
run (closure_3, commit a27e72a) passes 24 checks, among them DRC on the kit
deck, LVS, antennas, hold in func and shift at every corner, equivalence,
crossings, power, IR and the bench on both netlists. It fails setup at the
slow corner by 0.197 ns at four solver endpoints and the clock pin slew at
the typical corner, and leaves open the RTL comparison (520 registers
unproved), eleven electrical pins and, as a tool row, the ports on the bond
pads' TopMetal2. Of the own checks, the clock insertion (4.098 ns falling,
against 3.5) and utilization (55.22%) miss; clock skew now passes. Each miss
stands in signoff/pending with its figure. The 133 MHz ECO rounds were run
on this database (r133_1); the revision's own sign-off was not run. The RTL
is frozen at commit 04d5656 (section below).

## Targets and measured results

The table below gives each target of the specification against the latest
measurement. Runs are recorded in runs/ (runs.csv and one record per run).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at 7.8125 ns, extracted, sign-off | WNS >= 0, func and shift, slow to fast | -0.197 ns at slow, 4 endpoints (miss) | closure_3 |
| Hold, extracted, sign-off | WNS >= 0, func and shift, slow to fast | met, +0.015 ns worst | closure_3 |
| Setup at 7.5188 ns after the ECO rounds | WNS >= 0 | +0.025 ns at slow (16 cells resized, 3 moved, 0.004%) | r133_1 |
| clk_core insertion from the pad | <= 3.5 ns | 3.378 ns rising, 4.098 ns falling at slow (miss); best 3.512 ns falling | closure_3, route_3, make final-clock-check |
| clk_core skew, register and SRAM pins | <= 0.6 ns | 0.413 ns rising, 0.576 ns falling at slow; 0.357 ns at fast | closure_3, make final-clock-check |
| Clock pin slew at typical (sign-off) | <= 150 ps | 482 ps at 36 pins (miss) | closure_3 |
| Slew, capacitance and fanout (sign-off) | Liberty limits, 1.12 x C at slow | 6 slew and 5 capacitance pins over at slow (open) | closure_3 |
| DRC, kit deck | no marker | none counted | closure_1, closure_3 |
| LVS, antennas, detailed-route markers | clean | clean | closure_3 |
| RTL comparison (sign-off rtl) | every register proved | 520 of 7,604 unproved (open); equiv and gatesim pass | closure_3 |
| Routing layers of signals | Metal1 to Metal5 | no wire or via above Metal5; bond pad terminals counted by the sign-off (tool row) | closure_3, make top-layer |
| Core utilization | 54% +/- 1 | 55.22% (miss) | closure_3, make utilization |
| Die area (goal at RTL freeze) | <= 6,950,000 um2 | 6,943,225 um2 | closure_3, signoff goals |
| Static IR drop, base (R10) | <= 2.85% (3% limit) | sign-off passes; own check 2.426% VDD, 2.267% VSS | closure_3, make ir |
| TopMetal2 wide-line spacing | 5 um over 50 um | no fault | closure_3, make check-tm2 |
| Scan chains | 4 chains, shift through each | 2,453 / 2,453 / 2,453 / 456 flops, pass | closure_3, make scan-shift |
| Outputs known after reset (Icarus, four-state) | no x or z | pass on RTL and netlist | closure_3, make reset-x |
| Power at the workload | (no limit) | 46.9 mW | closure_3, signoff |
| Cycles per position x lanes / 2 | <= 4,608 | 4,608 (9,216 at one lane) | closure_3, signoff goals |
| Size | plan: 49,667 cells (plan 2.1); limit 96,000 | 49,722 standard cells in the sign-off's count | closure_3, signoff size |
| Mutants caught | 26 of 30, 14 of 20 control | pass | closure_3, signoff |
| Coverage, lines and branches | 90% | pass | closure_3, signoff |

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
| `make flow` | synthesis, floorplan, grid, placement with scan stitching, clock trees, global and detailed routing, the routed ECO, the final database and the GDS, each stage in build/flow |
| `make views` | Liberty views at slow, typical and fast; `make final` also writes the netlist, DEF, LEF, SPEF and SDC |
| `make images` | doc/images/placed.png, routed.png, congestion.png and clock_tree.png |
| `make signoff` | the flow, the views, a whole `signoff run --record` and every own check with its bad-input target |
| `make r133` | the ECO rounds of the 133 MHz revision on the base's final database (eco/eco.mk) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode of both revisions, with a manifest, in build/handoff |

Each stage reruns only when the content of its inputs changes. `build/` may
be a link to a scratch folder. `make signoff` ran in one piece from a fresh
clone with an empty build folder in runs closure_1 (3 h 28 min on seven
cores) and closure_3 (2 h 26 min on eight cores: detailed routing 29 min,
the routed ECO 23 min, the sign-off run 62 min, most of it in the kit's DRC
deck). Stage times are in the run records. CI (`.ci/run` with an empty
HOME) passed in 7 min 49 s on four cores shared with two flow runs.

## RTL freeze

The RTL is frozen at commit 04d5656, whose placed timing at 7.5188 ns met
the freeze gate (+0.328 ns, run cts_3). After freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
