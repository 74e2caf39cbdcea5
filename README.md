# etu: clock-edge transport unit

`etu` is the clock-edge transport unit of the Kedge emulation processor, a flat ASAP7 hard block with 18 fakeram macros.
It moves 256-bit cross-partition frames between the local emulation fabric and four peer chips over 64-bit links at 1.0 GHz, four frames every five cycles each way, and keeps the chip within a window of emulated steps of its slowest peer.
The ETU specification (`doc/spec.rst`) describes the design, the ETU interface (`doc/interface.rst`) its ports and registers, the unit descriptions (`doc/units.rst`) the unit ports, the integration guide (`doc/integration.rst`) what the top must do, and the design review (`doc/design_review.rst`) the review cases.

![Routed etu of release 1.2.1 (run rel-ac7ee24): reorder buffers (blue) in the north and south bands, retention banks (orange) in the middle band, standard cells in green](runs/etu-route-1.2.1.png)

**Release 1.2.1** is the current release of etu, and its block is **signed off**.
It is release 1.2 with two reset faults at the ports mended (next section), laid out again from the mended RTL with release 1.2's flow and three added steps of the clock-tree stage.
In a fresh clone beside the locked limits, with `build/` linked to an empty folder, `make place NUM_CORES=15` at a8d4f4f took 22:13, and `make gds NUM_CORES=15` at ac7ee24, whose synthesis, floorplan and placement inputs are the same, went on from the tree in 3:04:38 (run rel-ac7ee24, `runs/release-1.2.1.rst`).
`make signoff NUM_CORES=15 SIGNOFF_ARGS=--release` on that block failed only the record, against release 1.2's rows: 3.4% less wire and two more endpoints under the exceptions (run release-ac7ee24, 28:55).
`make signoff NUM_CORES=15 SIGNOFF_ARGS=--record` then wrote this block's rows into `runs/signoff.csv` (run record-ac7ee24), and `make signoff NUM_CORES=15 SIGNOFF_ARGS=--release` against them ended with `SIGNOFF PASS etu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, the own checks, scan-sim and xsim passing (release2-ac7ee24).
`make handoff-trial` on that block's views read every view, and every model read the routed netlist's worst slack in each port group, corner and mode (run handoff-ac7ee24).
Release 1.2.1 builds from commit cc7c4fc, whose flow inputs are ac7ee24's and whose `runs/signoff.csv` holds the rows of run record-ac7ee24: link `build/` to an empty folder and run `make signoff NUM_CORES=15 SIGNOFF_ARGS=--release`.
Release 1.2 (commit 1f4edc9, `runs/release-1.2.rst`) and release 1.1 (commit 1fe3053, records fed285a, `runs/release-1.1.rst`) are replaced, and each builds from its own commit in the same way.

![Clock trunks of release 1.2.1, made by eco/trunk_picture.py from its final database (run rel-ac7ee24): M5 blue, M6 red, every trunk shape on another metal as a black dot, all of them via stacks within reach of their pins; macros grey](runs/etu-trunks-1.2.1.png)

`runs/etu-trunks-1.2.png`, `runs/etu-trunks-eco.png` and `runs/etu-trunks-1.0.png` show the trunks of release 1.2, 1.1 and 1.0 in the same way, and `runs/etu-route-1.2.png` and `runs/etu-route.png` their placement.

## Release 1.2.1: reset mends at the ports, and short clock leaves

Two reset faults at the ports lie in release 1.2's RTL (design review cases 45 and 46, run record `runs/reset-mends.rst`). Both come from the two-flop reset synchronizers, which assert the internal reset at the first edge that sees the pin low and release it at the second edge that sees it high.

* An APB access whose setup phase is sampled at the first `pclk` edge that sees `presetn` high completes with `apb_pslverr` in release 1.2. In release 1.2.1 the slave marks only an access phase under way at two edges of the internal reset or more, so that access is normal and completes one cycle later than usual (the ETU interface, Register access).
* In release 1.2, `fab_tx_ready`, `fab_rx_valid`, every `linkN_tx_valid` and `apb_pready` offer a transfer for one cycle after the internal reset has taken hold, which the logic behind them then loses. In release 1.2.1 each is masked at the top by the second synchronizer stage, a flip-flop (low in test mode), so a transfer can complete at the first edge after the pin falls and none from the second edge until the internal reset ends.

The bench run `test=reset_edges` tests both. It fails on release 1.2's RTL with 29 check failures and passes on the mended RTL, where the bench passes 12 of 12 runs.

The first layout of the mends (run rel-3caa29d, put through `make signoff` as run release-9641ebe) failed the signoff command's crossings, for a first fix that read the `presetn` synchronizer's first stage (mended in 21e1bfc), and its clock slew, with a `pclk` leaf of 10 flip-flops spread 55 um from its buffer at 76.9 ps against 60, and the own clock-layer check, with 0.3 um of M4 at a trunk whose dummy load lay in the row above its buffer.
The clock-tree stage (`flow/cts.tcl`) now hangs each macro on the nearest leaf that carries no macro yet, regroups every leaf whose buffer and sinks span more than 30 um (the buffer moves to its sinks, and far sinks get a buffer of their own), and moves each trunk's dummy load 2 um off its driver (`doc/spec.rst`, Power and manufacturability rules).
On release 1.2.1's block the worst clock-pin slew is 44.6 ps and the port skew 20.7 ps (46.4 ps on rel-3caa29d), with no trunk wire off M5 and M6 past a pin's reach.
`scripts/clock_estimate.tcl` reports leaf spans, clock-pin slew with the leaves' wire on M2 and M3, and the port-path registers' clock arrival from the tree stage on.

| Figure | Release 1.2 (signoff-e105a36) | Release 1.2.1 (rel-ac7ee24, release-ac7ee24) |
|---|---|---|
| Setup WNS at SS, TT, FF | +14.1, +136.3, +201.8 ps | +10.9, +139.4, +196.2 ps |
| Hold WNS at SS, TT, FF | +11.5, +6.7, +2.0 ps | +9.0, +6.0, +1.9 ps |
| Worst clock-pin slew at TT, port skew | 48.0 ps, 20.1 ps | 44.6 ps, 20.7 ps |
| Power at TT on the workload | 149.85 mW | 149.17 mW |
| Placed cells, hold-fix cells | 81,425, 2,157 | 81,243, 2,043 |
| Wire length | 777,593 um | 750,942 um |

## Clock gating toward release 1.3, paused

The gated RTL and flow of the coming release 1.3 stand at commit 131098b and are not on main: 367 `etu_clock_gate` instances over 9,232 `tclk` flip-flops, split by the flow into leaf-level copies, for a measured saving of 14.835 mW at TT (`runs/clock-gating.rst`, design review cases 28 to 44).
That work is not signed off. Its block reached the trunk stage, which did not converge (1,529 trunks, since every leaf net then drives tree cells), and its RTL and flow carry neither the reset mends nor the clock-tree steps of release 1.2.1, which must be carried over when the work goes on.

## Release 1.2: hold recovery, and the trunks routed by the flow

`runs/power-recovery.rst` measured release 1.1's block first (cells, power at TT by class, hold slack by endpoint class with and without the hold-fix buffers) and derived this release's targets: at most 3,800 hold-fix cells, power at TT of 150.21 mW or less (151.0 mW less half of the hold-fix buffers' 1.539 mW), fewer than 86,931 placed cells, every other target as in release 1.1, setup at SS of at least release 1.1's +3.2 ps as an aim, and `make signoff` from an empty build folder within 5 hours.

Changes against release 1.1:

* Hold repair may use the kit's hold buffers `HB1xp67` to `HB4xp67`, which the synthesis don't-use pattern `*xp*` bars; the repair takes `HB4xp67_ASAP7_75t_R`. Synthesis, floorplan and placement are unchanged, byte for byte.
* Hold margins are 0 ps after the clock tree and after global route and 2 ps in the routed ECOs, each with its derivation from release 1.1's stage reports in `flow/closure.tcl` (they were 10, 10, 5 and 8 ps).
* The flow routes the 181 clock trunks first and alone, fenced below M5 but for a window at each pin (stage `5_2_trunks`, the scripts of release 1.1's ECO in `eco/` run as flow stages), and every later route holds them, with the trunk shapes on M4 to M7 grown by the keep-out of the kit's end-of-line and corner rules (`eco/neighbour_route.py`); the last ECO ends with the router's check of the whole block and a route of any net too close to a trunk (`eco/clear.sh`). So no clock-layer ECO follows, and `make signoff` signs off the flow's own block with `signoff/etu.toml`.
* The first routed ECO takes a hold buffer that is the only load of an input port as that port's buffer, so it adds 4 port buffers where the candidate run hold-1e39dd2 added 537 (release 1.1: 3).
* The clock plan is unchanged: the tree is built as in release 1.1 and the macros hang on its leaf nets.

| Figure | Release 1.1 (signoff-1fe3053) | Release 1.2 (signoff-e105a36) |
|---|---|---|
| Hold-fix cells (macro inputs, scan inputs only, other flop inputs) | 7,647 (5,211, 769, 1,667), all `BUFx2` | 2,157 (1,469, 160, 528), all `HB4xp67` but one `BUFx2` |
| Placed cells | 86,931 | 81,425 |
| Power at TT on the workload | 150.98 mW: macros 51.22 + 45.00 fixed, clock tree 15.76, hold-fix 1.54, flops 18.81, other logic 18.66 | 149.85 mW: macros 51.22 + 45.00 fixed, clock tree 15.59, hold-fix 0.27, flops 18.84, other logic 18.93 |
| Setup WNS at SS, TT, FF | +3.2, +133.2, +194.8 ps | +14.1, +136.3, +201.8 ps |
| Hold WNS at SS, TT, FF | +25.6, +14.7, +6.9 ps | +11.5, +6.7, +2.0 ps |
| Skew within tclk at SS, TT, FF | 60.3, 47.8, 40.8 ps | 58.1, 45.9, 39.3 ps |
| Utilization | 55.92% | 55.32% |
| `make signoff` from an empty build folder, 15 threads | 5:30:23 | 4:57:35 |

Power classes come from `scripts/power_classes.py` on each run's sign-off power table, cells from `scripts/count_cells.tcl` on each final database.
Every target of the release is met. The hold slack at FF is now the routed ECOs' 2 ps margin (+2.0 ps against +6.9), which leaves a top less hold slack at the block's scan inputs; the integration guide gives the figures at each port group.


## Targets and results

Figures come from the run named in the last column, with release 1.2's (run signoff-e105a36) in brackets where they differ.
Run rel-ac7ee24 is the flow to GDS of release 1.2.1's block, and run release-ac7ee24 is `make signoff NUM_CORES=15 SIGNOFF_ARGS=--release` on it: the hand-off views, `signoff run signoff/etu.toml --release` and the own checks (`runs/release-1.2.1.rst`).
SRAM timing rests on the fakeram macros' typical-only view, so every timing figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outbound throughput | at least 0.8 frames per cycle | 0.8000 | bench `test=workload` |
| Inbound throughput | at least 0.8 frames per cycle | 0.8000 | bench `test=workload` |
| Acknowledgment loop | at most 7 cycles | 4 | bench `test=latency` |
| Replay latency | at most 10 cycles | 8 | bench `test=latency` |
| Bench | every run passes | 16 of 16 items (15 of 15) | release-ac7ee24 |
| Coverage | 90% of lines and of branches | 100% and 100% | release-ac7ee24 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | release-ac7ee24 |
| tclk setup at SS | met at 1.0 GHz | met, +10.9 ps WNS (+14.1) | release-ac7ee24 |
| Hold at SS, TT and FF | met | met, +9.0, +6.0 and +1.9 ps (+11.5, +6.7 and +2.0) | release-ac7ee24 |
| Slew | Liberty's 320 ps | met, worst 285.8 ps at SS (311.7) | release-ac7ee24 |
| Clock-pin slew at TT | at most 60 ps | 44.6 ps (48.0) | release-ac7ee24 |
| Skew within tclk | at most 80 ps | 47.9 ps at SS, 37.7 at TT, 32.6 at FF (58.1, 45.9, 39.3) | `make check-layout` in release-ac7ee24 |
| Power at TT on the workload | release 1.2's own target: at most 150.21 mW | 149.17 mW (149.85) | release-ac7ee24 |
| Hold-fix cells | release 1.2's own target: at most 3,800, hold met at SS, TT and FF | 2,043 (2,157) | `scripts/count_cells.tcl` on rel-ac7ee24's final database |
| Placed cells, estimate | about 48,000 | 81,243 without taps, fill and decap (81,425) | release-ac7ee24 |
| Placed cells, corrected plan at `WINDOW_DEPTH` 32 | 87,000 (`doc/spec.rst`, Cell count) | 81,243 | release-ac7ee24 |
| Utilization, padding, fill and decap excluded | 56% | 55.28% (55.32%) | `make check-layout` in release-ac7ee24 |
| Outline | 1.6:1, fixed at RTL freeze, at most 58,600 um2 | 191.376 x 306.202 um, 58,600 um2 | release-ac7ee24 (fixed in route-e4274a9) |
| SLVT share | at most 32% of cells | 10.8% (12.0%) | `make check-layout` in release-ac7ee24 |
| Scan chains | at most 1,000 flops each | 16 chains, longest 826, every chain flushed | `make scan-sim` in release-ac7ee24 |
| Clock nets above the leaf level on M5 and M6 | apart from a via stack at each pin, which reaches 0.32 um | met, 0.0 um of trunk wire off M5 and M6 past the reach on the 181 trunk nets | `make check-layout` in release-ac7ee24 |
| Padding | one site each side of cells with five or more signal pins | met, 19,658 cells (19,449) | `make check-layout` in release-ac7ee24 |
| Reserved M7 tracks | zero shapes | zero shapes on 748 tracks | `make check-layout` in release-ac7ee24 |
| Static IR drop | within 2% per rail | 1.15% on VDD, 1.44% on VSS (1.42%, 1.17%) | release-ac7ee24 |
| DRC, LVS | clean | DRC passes on 124 of 620 windows of 10 um (42,024 markers in 15 rules that stock blocks break too are not judged), and on 308 distinct windows in five draws (`--seed 1` to `4`, `runs/router-markers.rst`); LVS traces every wire to its pins, macros as black boxes; 0 routing violations | release-ac7ee24 |
| `make signoff` from an empty build folder | release 1.2's own target: within 5 hours at a pinned thread count | not run in one piece for release 1.2.1: placement 22:13, the flow from the tree 3:04:38 and `make signoff` 28:55, 3:55:46 in all (4:57:35) | rel-ac7ee24, release-ac7ee24 |

`WINDOW_DEPTH` is 32, the smallest depth allowed, because depth 64 synthesized to 91,241 cells (`runs/synth-depth.rst`).
The estimate of about 48,000 placed cells is therefore corrected to 87,000 in `doc/spec.rst` (Cell count), derived by unit from a synthesis at depth 32 (76,241 cells) and what the flow added in release 1.1, 7,641 hold buffers the most, since the fakeram inputs need about 50 ps of hold at every corner; release 1.2's hold repair, with the kit's hold buffers, needs 2,157, so its block has 81,425 cells, and release 1.2.1's 2,043 and 81,243.

## RTL freeze and outline

The RTL was frozen as of commit 2196cfa.
From then on an RTL change needs a reason from a report, a review or a failing test, and CI runs signoff's coverage check. The reset mends of release 1.2.1 have the failing bench run `test=reset_edges`.
The outline was fixed at the same point from the cell area of the routed block: 31,557 um2 of cells, taps and macros at 56% needs a core of 56,352 um2, which at 1.6:1 with a 2.16 um margin gives a die of 191.376 x 306.202 um, or 58,600 um2, rounded up to the macro grid (`doc/spec.rst`, Floorplan).

## What is closed and what is open

Closed:

* The specification, interface, unit ports and review table, with the two Murphi protocol models (`make model`).
* The full-size RTL at depth 32, frozen, with every bench run passing, the four locked goals met, full line and branch coverage, and both mutant bars met.
* Constraints for modes `func` and `shift`, read again after the clock tree so that port budgets count from the mean clock arrival.
* The flow of release 1.2.1 (`make gds` at ac7ee24): synthesis, floorplan, power grid, scan, placement, clock tree on M5 and M6 with the macros hung on the register tree, one a leaf, every leaf regrouped to span at most 30 um and every trunk's dummy load moved off its driver, and hold repair with the kit's hold buffers, a clock route of the trunks alone on M5 and M6 ahead of the signal route, global route with repair, `5_2_trunks` (pin access, the trunks alone within their pins' windows, trunk rounds), `5_2_route` (every other net, the trunk shapes held grown by the keep-out on M4 to M7), the two routed ECOs with the trunks held (pin access for the ECO's new cells first, `flow/pin_access.tcl`), the router's check with the keep-out route at the end of the last ECO, fill and streaming. A held route that stops on a pin without access point (DRT-1231) is run again with that pin's net unrouted (`eco/neighbour_route.sh`).
* The hand-off views of the block (`make handoff`, described in `doc/integration.rst`): GDS, abstract, netlist, SPEF, SDC of each mode, a timing model for each corner in mode `func` and for SS and FF in mode `shift`, each model written in a session of its own, and a trial of them as the top reads them (`make handoff-trial`, run handoff-ac7ee24 for release 1.2.1, handoff-e105a36 for release 1.2, handoff-1fe3053 in `runs/handoff.rst` for release 1.1); the trial fails a model more than 2 ps above the netlist. `doc/integration.rst` is the guide for the top: pins by edge and layer, the supply straps and the block's share of the IR-drop budget, the clocks' insertion delays and the input hold requirements at each corner (read from release 1.2.1's views by `scripts/integration_figures.py`), resets, link start-up and the scan chains.
* Timing, slew and every other `signoff` check in both modes at SS, TT and FF, with the lock and the record: `SIGNOFF PASS etu` with the release bars in run release2-ac7ee24 on release 1.2.1's block, against the rows that run record-ac7ee24 wrote from it.
* The own checks of the routed block (`make check-layout`, `make scan-sim`, `make xsim`), each shown failing on a bad input by its `-bad` target, all passing on the block of release 1.2.1, the clock-layer rule included (run release-ac7ee24).
* The planned size, corrected to 87,000 placed cells and derived by unit (`doc/spec.rst`, Cell count); release 1.2.1's block has 81,243.
* Release 1.2's targets from the measurement of release 1.1 (`runs/power-recovery.rst`): hold-fix cells, power at TT, placed cells and `make signoff` within 5 hours, all met.
* The router's own markers named by net and rule and held against the kit's deck in its drawn windows (`scripts/router_markers.py`, `runs/router-markers.rst`): on release 1.1, 1.2 and 1.2.1 none lies where the deck marks a rule that stock blocks don't break, so none was fixed; on release 1.2.1 in the windows of five draws.

Open:

* Global placement alone takes over 16 minutes of CI, 12 of them in one single-threaded rebuffering pass of the timing-driven placer, and shortening it changes the placement of the routed block (`runs/ci-time.rst`).
* `make signoff` from an empty build folder in one piece was not run for release 1.2.1: its flow ran as placement (22:13) and the flow from the tree (3:04:38, run rel-ac7ee24), then `make signoff` on the block (28:55), 3:55:46 in all at fifteen threads; the first routed ECO's held route stopped once with DRT-1231 on a new pin (4:16) and routed at the second attempt. Release 1.2's took 4:57:35 (run signoff-e105a36).
* CI takes 22:44 on an idle machine (rehearsal ci-416d782, a fresh clone of 416d782 with an empty HOME, passed) against the aim of 20; ci-9641ebe passed in 27:34 beside the flow.
* DRC judges 124 of the die's 620 windows of 10 um in a run. On release 1.2.1's block the draws with `--seed 1` to `--seed 4` passed beside the run without a seed, and the five judged 308 distinct windows with no marker beyond the stock rules (`runs/router-markers.rst`); the other 312 windows are not judged, and 39,260 to 42,024 markers a draw in 15 rules that stock blocks break too are left unjudged by the signoff command.
* The router's own check reports markers that signoff's routing check does not count, on release 1.2.1's block 993 of one net alone, 47 of one trunk alone and 80 between two other nets, none between a trunk and another net (the last ECO's check in run rel-ac7ee24). In the five DRC draws' windows lie 1,005 of them, and the deck marked near 94 of those, always in a rule that stock blocks break too (`runs/router-markers.rst`); the 115 outside those windows are not judged by the deck, and the rise of the one-trunk markers from 21 in release 1.2 to 47 was not traced.
* The held routes grow the trunk shapes by the keep-out on M4 to M7 only, so the last ECO's check still found 8 markers between a trunk and another net on release 1.2.1's block, all on M2 (end-of-line keep-out and corner spacing), and one keep-out route of 24:58 was needed.
* The hold slack at FF is +1.9 ps, about the routed ECOs' 2 ps margin, where release 1.1 had +6.9 ps; a top whose flat timing reads hold 4 to 6 ps worse than the block alone would miss at the block's scan inputs unless it allows for it (`doc/integration.rst`).
* Release 1.0, 1.1 and 1.2 stay recorded as made (`runs/release-1.0.rst`, `runs/release-1.1.rst`, `runs/release-1.2.rst`); release 1.2.1 replaces them.

Known weaknesses:

* A configuration with no peer enabled carries no traffic.
* `WINDOW_DEPTH` 128 is not supported, and 127 is the limit (`doc/spec.rst`, Steps, windows and sequence numbers), so `make sim-depth` runs depths 48 and 127 in place of 128.
* The bench checks the order between peers only where the specification fixes it, and its `test_mode` checks keep `scan_en` low.
* An APB access whose `tclk` half acted before a `tclk` reset can complete without `apb_pslverr`, as `doc/interface.rst` states, because the `pclk` half sees that reset two cycles late.
* Two mutants survive on release 1.2's RTL and on release 1.2.1's (runs so-func at 9641ebe and release-ac7ee24): a stuck reset in a reorder read grant, which changes only the first reset cycle, and a transmitter's `send_acks` stuck high, whose changes still leave in a later control word. On the gated RTL at 131098b four survive (listed in `runs/clock-gating.rst`).
* `test=reset_edges` checks the handshake outputs at the ports, not that the receivers ignore the words that arrive during a reset, what becomes of a frame taken at the first edge, both resets at once, or resets with `test_mode` high. The bench runs the RTL with zero delays, so where the pin falls within a cycle does not matter to it.
* In release 1.2.1 the mask puts an AND gate between `u_tclk_reset.stage2_q` and `fab_tx_ready`, which read +46.7 ps of output setup slack at SS on the first layout of the mends (run release-9641ebe); on release 1.2.1's block that path was not read on its own, and setup at SS is met with +10.9 ps.
* On the gated RTL at 131098b, OpenSTA passes no edge through a clock gate whose `SE` is held at 1, as mode `shift` holds `scan_en`. The floorplan check holds the gates' `SE` at 0 for its check of unconstrained endpoints; the shift-mode timing views and the hand-off trial do not yet.
* The clock-layer check counts a trunk shape within 0.32 um of one of its pins as pin access, the reach of a via stack past one neighbour's track and an M5 strap pair; a stack that must pass more occupied tracks counts as a miss.
* Mode `func` holds `scan_en` low and mode `shift` holds it high, so no view and neither mode times its switch between shift and capture.
* The hand-off timing models of release 1.0 were optimistic by 46 to 96 ps at the `tclk` inputs. Those of release 1.1 and 1.2 read the routed netlist's worst slack in every port group at every corner and mode in the hand-off trial (runs handoff-1fe3053 and handoff-e105a36), but only with ideal clocks and the SDC's drivers and loads, only in OpenSTA, and with a second clock-to-output group per output that a timer keeping one group per arc would lose.
* Release 1.1's ECO and release 1.2's flow keep the trunks off the neighbours' rules by a keep-out around held trunk shapes, because the router reads neither end-of-line nor corner rules against a shape that it holds; a later metal ECO beside a trunk must run the router's check again (`eco/clear.sh`).
* The SRAM timing rests on the fakeram macros' typical-only view, so every timing figure is an estimate.
* The hand-off SDC times the ports against clock pins inside the block, as the block's own constraints do, and fixes its reference register from the SS session.

## Tools

`signoff` is a required tool: it is the project's sign-off, and CI runs it.
The flow needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout as installed on the `chip` machine, and `make model` needs Debian's `rumur` package.

## Test command

`bash .ci/run` runs `make ci`, which runs, side by side where they don't depend on each other, `signoff run signoff/etu.toml --only lock,design,bench,mutants,coverage`, the flow through placement, the floorplan and scan check (`scripts/check_floorplan.tcl`) in both modes, and `signoff run --early` on the placed database.

`make signoff` on main builds the flow's block to GDS (its trunks routed first and held), then runs the whole `signoff run signoff/etu.toml` (output in `build/signoff/etu.log`) beside the hand-off views of that block and `make check-layout`, `make scan-sim` and `make xsim` on it, and fails if any part fails.
Release 1.2.1's block took 22:13 to placement and 3:04:38 from the tree to GDS (run rel-ac7ee24), and each `make signoff` on it about 29 minutes (run release-ac7ee24: 28:55); `runs/release-1.2.1.rst` has the stage times.
Release 1.2's `make signoff NUM_CORES=15 SIGNOFF_ARGS=--record` at e105a36 from an empty build folder (run signoff-e105a36) took 4:57:35 with a peak of 34.1 GB in one process: 4:23:33 for the flow to GDS, 39:21 of it in two route attempts of the first routed ECO that stopped with DRT-1231, and 34:03 for the views, the signoff command and the own checks side by side; the stage times are in `runs/release-1.2.rst` (release 1.1's took 5:30:23, `runs/release-1.1.rst`).
The detailed routes and the router's check of the whole block need 32 to 37 GB each, so run one at a time on a 47 GB machine (a check beside a route got that route killed by the kernel once, `runs/trunks.rst`).
`signoff` refuses `--release` with `--record`, so the record rows of `runs/signoff.csv` come from a run with `SIGNOFF_ARGS=--record` and the release run compares against them.
Other targets: `make gating-table` (the clock-gating measurement of `runs/clock-gating.rst`), `make handoff` (the hand-off views in `build/handoff`), `make handoff-trial` (the views read as a top reads them), `make sim` (the bench with the project's own cell models), `make sim-depth` (depths 48 and 127), `make model` (Murphi models, outside CI), `make groute` (trial global route on the placed block), and `make check-layout-bad`, `make scan-sim-bad` and `make xsim-bad`; `scripts/hold_classes.tcl`, `scripts/power_classes.py` and `scripts/router_markers.py` measure hold slack by endpoint class, power by class and the router check's markers (`runs/power-recovery.rst`).
