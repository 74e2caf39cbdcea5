# etu: clock-edge transport unit

`etu` is the clock-edge transport unit of the Kedge emulation processor, a flat ASAP7 hard block with 18 fakeram macros.
It moves 256-bit cross-partition frames between the local emulation fabric and four peer chips over 64-bit links at 1.0 GHz, four frames every five cycles each way, and keeps the chip within a window of emulated steps of its slowest peer.
The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the unit ports in `doc/units.rst`, and the review cases in `doc/design_review.rst`.

![Routed etu of run eco-1e6c93d: reorder buffers (blue) in the north and south bands, retention banks (orange) in the middle band, standard cells in green](runs/etu-route.png)

The block is **not signed off**.
`signoff` gives SIGNOFF PASS on the routed block of run eco-1e6c93d in both modes at every corner, but the project's clock-layer check fails on it, and the block has about 80% more cells than planned (`signoff/pending`).

## Targets and results

Figures come from the run named in the last column.
Run eco-1e6c93d is the RTL of commit 2196cfa through the flow of commit 1e6c93d, built by `make signoff`: its stages up to the detailed route are those of run route-e4274a9, and its two routed ECOs are described in `runs/closure.rst`.
Run signoff-74c1684 is `signoff run signoff/etu.toml --record` on that block at commit 74c1684, with the own checks of the same `make signoff`, described in `runs/signoff-74c1684.rst`.
SRAM timing rests on the fakeram macros' typical-only view, so every timing figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outbound throughput | at least 0.8 frames per cycle | 0.8000 | bench `test=workload` |
| Inbound throughput | at least 0.8 frames per cycle | 0.8000 | bench `test=workload` |
| Acknowledgment loop | at most 7 cycles | 4 | bench `test=latency` |
| Replay latency | at most 10 cycles | 8 | bench `test=latency` |
| Bench runs | every run passes | 11 of 11 | signoff-74c1684 |
| Coverage | 90% of lines and of branches | 100% and 100% | signoff-74c1684 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | signoff-74c1684 |
| tclk setup at SS | met at 1.0 GHz | met, +8.3 ps WNS | signoff-74c1684 |
| Hold at SS, TT and FF | met | met, +26.4, +14.3 and +7.8 ps | signoff-74c1684 |
| Slew | Liberty's 320 ps | met, worst 298.3 ps at SS | signoff-74c1684 |
| Skew within tclk | at most 80 ps | 59.8 ps at SS, 47.4 at TT, 40.5 at FF | `make check-layout` in signoff-74c1684 |
| Placed cells | about 48,000 | 86,925 without taps and fill | eco-1e6c93d |
| Utilization, padding, fill and decap excluded | 56% | 55.92% | `make check-layout` in signoff-74c1684 |
| Outline | 1.6:1, fixed at RTL freeze | 191.376 x 306.202 um, 58,600 um2 | route-e4274a9 |
| SLVT share | at most 32% of cells | 11.3% | `make check-layout` in signoff-74c1684 |
| Scan chains | at most 1,000 flops each | 16 chains, longest 826, every chain flushed | `make scan-sim` in signoff-74c1684 |
| Clock nets above the leaf level on M5 and M6 | apart from pin access | 315.6 um of trunk wire on other layers beyond 1 um of a pin | `make check-layout` in signoff-74c1684 |
| Padding | one site each side of cells with five or more signal pins | met, 19,449 cells | `make check-layout` in signoff-74c1684 |
| Reserved M7 tracks | zero shapes | zero shapes on 748 tracks | `make check-layout` in signoff-74c1684 |
| Static IR drop | within 2% per rail | 1.45% on VDD, 1.17% on VSS | signoff-74c1684 |
| DRC, LVS | clean | DRC passes on 124 of 620 windows of 10 um (41,325 markers in 16 rules that stock blocks break too are not judged); LVS traces every wire to its pins, macros as black boxes | signoff-74c1684 |

`WINDOW_DEPTH` is 32, the smallest depth allowed, because depth 64 synthesized to 91,241 cells (`runs/synth-depth.rst`).
The clock tree and hold repair then took the block to 86,925 cells, about 80% above the plan, since the fakeram inputs need about 50 ps of hold at every corner.

## RTL freeze and outline

The RTL is frozen as of commit 2196cfa.
From then on an RTL change needs a reason from a report, a review or a failing test, and CI runs signoff's coverage check.
The outline was fixed at the same point from the cell area of the routed block: 31,557 um2 of cells, taps and macros at 56% needs a core of 56,352 um2, which at 1.6:1 with a 2.16 um margin gives a die of 191.376 x 306.202 um, or 58,600 um2, rounded up to the macro grid (`doc/spec.rst`, Floorplan).

## What is closed and what is open

Closed:

* The specification, interface, unit ports and review table, with the two Murphi protocol models (`make model`).
* The full-size RTL at depth 32, frozen, with every bench run passing, the four locked goals met, full line and branch coverage, and both mutant bars met.
* Constraints for modes `func` and `shift`, read again after the clock tree so that port budgets count from the mean clock arrival.
* The flow from RTL to GDS (`make gds`): synthesis, floorplan, power grid, scan, placement, clock tree on M5 and M6 with the macros hung on the register tree, global route with repair, detailed route with no violation, two routed ECOs (port buffers for the scan inputs, slew, setup and hold repair on extracted parasitics, trunk guides lifted to M5 and M6, then the last slew nets split and margins of 10 and 8 ps), fill and streaming.
* The hand-off views (`make handoff`, described in `doc/integration.rst`): GDS, abstract, netlist, SPEF, SDC of each mode, and a timing model for each corner.
* Timing, slew and every other `signoff` check in both modes at SS, TT and FF (SIGNOFF PASS in run signoff-74c1684).
* The own checks of the routed block (`make check-layout`, `make scan-sim`, `make xsim`), each shown failing on a bad input by its `-bad` target; all but the clock-layer rule pass.

Open, each listed in `signoff/pending` with its figure:

* Clock trunks carry 315.6 um of wire off M5 and M6 farther than 1 um from a pin, so the clock-layer check fails. The ECO's trunk test missed the 33 trunk nets whose dummy load is a `CKINV` cell, and pin access on the others reaches up to about 2 um. The fix belongs in the route stage, ahead of timing repair, since a reroute of the trunks after repair moves clock arrivals by a few ps.
* Placed cells: 86,925 against about 48,000.

Known weaknesses:

* A configuration with no peer enabled carries no traffic.
* `WINDOW_DEPTH` 128 is not supported, and 127 is the limit (`doc/spec.rst`, Steps, windows and sequence numbers), so `make sim-depth` runs depths 48 and 127 in place of 128.
* The bench checks the order between peers only where the specification fixes it, and its `test_mode` checks keep `scan_en` low.
* An APB access whose `tclk` half acted before a `tclk` reset can complete without `apb_pslverr`, as `doc/interface.rst` states, because the `pclk` half sees that reset two cycles late.
* Two mutants survive: a stuck reset in a reorder read grant, which changes only the first reset cycle, and a transmitter's `send_acks` stuck high, whose changes still leave in a later control word.
* The clock-layer check counts a trunk shape within 1 um of one of its pins as pin access.
* The hand-off timing models are of mode `func` only, and the hand-off SDC times the ports against clock pins inside the block, as the block's own constraints do.

## Tools

`signoff` is a required tool: it is the project's sign-off, and CI runs it.
The flow needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout as installed on the `chip` machine, and `make model` needs Debian's `rumur` package.

## Test command

`bash .ci/run` runs `make ci`, which runs `signoff run signoff/etu.toml --only lock,design,bench,mutants,coverage`, the flow through placement, the floorplan and scan check (`scripts/check_floorplan.tcl`) in both modes, and `signoff run --early` on the placed database.

`make signoff` builds the block to GDS and its hand-off views, runs the whole `signoff run signoff/etu.toml`, then `make check-layout`, `make scan-sim` and `make xsim`, and fails if any part fails.
From a clean checkout it takes about five hours on eight threads, most of it in the detailed route and the routed ECOs, and the views, the sign-off run and the own checks take about an hour of that.
Other targets: `make handoff` (the hand-off views in `build/handoff`), `make sim` (the bench with the project's own cell models), `make sim-depth` (depths 48 and 127), `make model` (Murphi models, outside CI), `make groute` (trial global route on the placed block), and `make check-layout-bad`, `make scan-sim-bad` and `make xsim-bad`.
