# etu: clock-edge transport unit

`etu` is the clock-edge transport unit of the Kedge emulation processor, a flat ASAP7 hard block with 18 fakeram macros.
It moves 256-bit cross-partition frames between the local emulation fabric and four peer chips over 64-bit links at 1.0 GHz, four frames every five cycles each way, and keeps the chip within a window of emulated steps of its slowest peer.
The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the unit ports in `doc/units.rst`, and the review cases in `doc/design_review.rst`.

![Routed etu of release 1.1 (run signoff-1fe3053): reorder buffers (blue) in the north and south bands, retention banks (orange) in the middle band, standard cells in green; the picture shows cells and macros, which the clock-layer ECO leaves in place, and is byte for byte release 1.0's](runs/etu-route.png)

This is **release 1.1** of etu, and the block is **signed off**.
`make signoff NUM_CORES=15 SIGNOFF_ARGS=--release` built it at commit 1fe3053 in a fresh clone with an empty build folder and the locked limits beside it (run signoff-1fe3053, `runs/release-1.1.rst`): release 1.0's block, then the clock-layer ECO on it, the hand-off views of the ECO's block, `signoff run signoff/etu_eco.toml --release` and the own checks.
It ended with `SIGNOFF PASS etu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`, and every own check passed, the clock-layer check with 0.0 um of trunk wire off M5 and M6 past the reach of a pin's via stack, against 327.1 um on release 1.0.
`make handoff-trial` on the views of that run read every view, and every model reads the routed netlist's worst slack in each port group, corner and mode (run handoff-1fe3053).
Release 1.1 builds from its own commit: `git checkout 1fe3053`, link `build/` to an empty folder, and run the command above; the records of the release are at fed285a.

Release 1.1 is a metal-only ECO on release 1.0's routed database (`eco/` at 1fe3053, `make eco` there).
It routes the 181 clock trunks again on M5 and M6 with a fence of obstructions that leaves M2 to M4 open only within reach of the trunk pins, routes the nets beside the new trunks around them, and then moves the neighbours that the router's own check, with every net a normal net, finds too close to a trunk, with a keep-out around the trunk shapes there (stage `7_4_clear`, `runs/trunks.rst`).
The `[frozen]` table of its sign-off configuration (`signoff/etu_eco.toml` at 1fe3053) found no change in netlist, placement, base layers, pins or outline against release 1.0's database.
Against release 1.0 the ECO's block has 0.4 ps less setup slack at SS and 1.1 ps less hold slack at FF, both met, and 0.7 ps more hold slack at TT; the hold slack at the link, fabric and scan inputs is 2.1 to 5.4 ps smaller, so the integration guide's figures are read again from this release's views (`doc/integration.rst`).

![Clock trunks of release 1.1, made by eco/trunk_picture.py from the ECO's trunk stage (run eco-9e26f87; the later stages leave the trunk wires unchanged): M5 blue, M6 red, every trunk shape on another metal as a black dot, all of them via stacks within reach of their pins; macros grey](runs/etu-trunks-eco.png)

`runs/etu-trunks-1.0.png` shows release 1.0's trunks in the same way.

## Next release: hold recovery, and the trunks routed by the flow

The main branch carries the flow of the next release, which is not made yet; release 1.1 above stays the release.
`runs/power-recovery.rst` measures release 1.1's block first (cells, power at TT by class, hold slack by endpoint class with and without the hold-fix buffers) and derives the targets: at most 3,800 hold-fix cells, power at TT of 150.21 mW or less (151.0 mW less half of the hold-fix buffers' 1.539 mW), fewer than 86,931 placed cells, every other target as in release 1.1, and `make signoff` from an empty build folder within 5 hours.

Changes on main against release 1.1:

* Hold repair may use the kit's hold buffers `HB1xp67` to `HB4xp67`, which the synthesis don't-use pattern `*xp*` bars; the repair takes `HB4xp67_ASAP7_75t_R`. Synthesis, floorplan and placement are unchanged, byte for byte.
* Hold margins are 0 ps after the clock tree and after global route and 2 ps in the routed ECOs, each with its derivation from release 1.1's stage reports in `flow/closure.tcl` (they were 10, 10, 5 and 8 ps).
* The flow routes the 181 clock trunks first and alone, fenced below M5 but for a window at each pin (stage `5_2_trunks`, the scripts of release 1.1's ECO in `eco/` run as flow stages), and every later route holds them; the last ECO ends with the router's check of the whole block and a route of any net too close to a trunk with the keep-out (`eco/clear.sh`). So no clock-layer ECO follows, and `make signoff` signs off the flow's own block with `signoff/etu.toml`.
* The clock plan is unchanged: the tree is built as in release 1.1 and the macros hang on its leaf nets.

The candidate block of main's flow so far is run hold-1e39dd2 (`runs/power-recovery.rst`): stages from the clock tree on, built in a worktree of 1e39dd2 to 388ab13 from release 1.1's placement (synthesis, floorplan and placement byte for byte release 1.1's), `make signoff NUM_CORES=15 SIGNOFF_ARGS=--record` with the stages before `5_2_route` taken from trials hbB and trunks-7a06a8f. It is not a release run.

| Figure | Release 1.1 (signoff-1fe3053) | Candidate (hold-1e39dd2) |
|---|---|---|
| Hold-fix cells | 7,647 (5,211 macro inputs, 769 scan inputs only, 1,667 other flop inputs), all `BUFx2` | 2,196 (1,490, 177, 529), all but one `HB4xp67` |
| Placed cells | 86,931 | 81,993 |
| Setup WNS at SS | +3.2 ps (signoff) | +6.6 ps (own STA on the block before the keep-out route, run hold-1e39dd2-sta) |
| Hold WNS at SS, TT, FF | +25.6, +14.7, +6.9 ps (signoff) | +11.4, +6.8, +2.0 ps (same own STA) |
| Clock-layer check | 0.0 um | 0.0 um on the final database (run hold-1e39dd2-layout, which also passes utilization 55.40%, SLVT 11.9%, padding and the reserved M7 tracks) |
| Skew within tclk at SS, TT, FF | 60.3, 47.8, 40.8 ps | 58.9, 46.6, 39.9 ps (`make check-layout` in hold-1e39dd2) |
| Power at TT | 150.98 mW | not measured yet |
| `make signoff` from an empty build folder | 5:30:23 at 15 threads | not run yet; the stage times of this run are in `runs/power-recovery.rst` |

The candidate's sign-off has not finished: the run reached its hand-off views and `make check-layout` (passed), and the session ended while the signoff command, `make scan-sim` and `make xsim` ran, so power, IR drop, DRC, scan-sim, xsim and the signoff verdict of main's flow are open. The last ECO's keep-out route took two rounds (149 markers between a trunk and another net, then 1, then none).

## Targets and results

Figures come from the run named in the last column.
Run signoff-1fe3053 is `make signoff NUM_CORES=15 SIGNOFF_ARGS=--release` at commit 1fe3053 in a fresh clone with an empty build folder: the flow from RTL to release 1.0's GDS with both routed ECOs, the clock-layer ECO, the hand-off views of its block, the signoff command on `signoff/etu_eco.toml` with the release bars, and the own checks, described in `runs/release-1.1.rst`.
SRAM timing rests on the fakeram macros' typical-only view, so every timing figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outbound throughput | at least 0.8 frames per cycle | 0.8000 | bench `test=workload` |
| Inbound throughput | at least 0.8 frames per cycle | 0.8000 | bench `test=workload` |
| Acknowledgment loop | at most 7 cycles | 4 | bench `test=latency` |
| Replay latency | at most 10 cycles | 8 | bench `test=latency` |
| Bench | every run passes | 15 of 15 items | signoff-1fe3053 |
| Coverage | 90% of lines and of branches | 100% and 100% | signoff-1fe3053 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | signoff-1fe3053 |
| tclk setup at SS | met at 1.0 GHz | met, +3.2 ps WNS (release 1.0: +3.7) | signoff-1fe3053 |
| Hold at SS, TT and FF | met | met, +25.6, +14.7 and +6.9 ps (release 1.0: +25.8, +14.0 and +8.0) | signoff-1fe3053 |
| Slew | Liberty's 320 ps | met, worst 295.8 ps at SS | signoff-1fe3053 |
| Skew within tclk | at most 80 ps | 60.3 ps at SS, 47.8 at TT, 40.8 at FF | `make check-layout` in signoff-1fe3053 |
| Placed cells, estimate | about 48,000 | 86,931 without taps, fill and decap | signoff-1fe3053 |
| Placed cells, corrected plan at `WINDOW_DEPTH` 32 | 87,000 (`doc/spec.rst`, Cell count) | 86,931 without taps, fill and decap | signoff-1fe3053 |
| Utilization, padding, fill and decap excluded | 56% | 55.92% | `make check-layout` in signoff-1fe3053 |
| Outline | 1.6:1, fixed at RTL freeze, at most 58,600 um2 | 191.376 x 306.202 um, 58,600 um2 | route-e4274a9; unchanged by the ECO (`[frozen]` outline in signoff-1fe3053) |
| SLVT share | at most 32% of cells | 11.3% | `make check-layout` in signoff-1fe3053 |
| Scan chains | at most 1,000 flops each | 16 chains, longest 826, every chain flushed | `make scan-sim` in signoff-1fe3053 |
| Clock nets above the leaf level on M5 and M6 | apart from a via stack at each pin, which reaches 0.32 um | met, 0.0 um of trunk wire off M5 and M6 past the reach on the 181 trunk nets (release 1.0: 327.1 um) | `make check-layout` in signoff-1fe3053 |
| Padding | one site each side of cells with five or more signal pins | met, 19,449 cells | `make check-layout` in signoff-1fe3053 |
| Reserved M7 tracks | zero shapes | zero shapes on 748 tracks | `make check-layout` in signoff-1fe3053 |
| Static IR drop | within 2% per rail | 1.44% on VDD, 1.16% on VSS | signoff-1fe3053 |
| DRC, LVS | clean | DRC passes on 124 of 620 windows of 10 um (41,857 markers in 16 rules that stock blocks break too are not judged); LVS traces every wire to its pins, macros as black boxes; 0 routing violations | signoff-1fe3053 |

`WINDOW_DEPTH` is 32, the smallest depth allowed, because depth 64 synthesized to 91,241 cells (`runs/synth-depth.rst`).
The estimate of about 48,000 placed cells is therefore corrected to 87,000 in `doc/spec.rst` (Cell count), derived by unit from a synthesis at depth 32 (76,241 cells) and what the flow adds, 7,641 hold buffers the most, since the fakeram inputs need about 50 ps of hold at every corner.

## RTL freeze and outline

The RTL is frozen as of commit 2196cfa.
From then on an RTL change needs a reason from a report, a review or a failing test, and CI runs signoff's coverage check.
The outline was fixed at the same point from the cell area of the routed block: 31,557 um2 of cells, taps and macros at 56% needs a core of 56,352 um2, which at 1.6:1 with a 2.16 um margin gives a die of 191.376 x 306.202 um, or 58,600 um2, rounded up to the macro grid (`doc/spec.rst`, Floorplan).

## What is closed and what is open

Closed:

* The specification, interface, unit ports and review table, with the two Murphi protocol models (`make model`).
* The full-size RTL at depth 32, frozen, with every bench run passing, the four locked goals met, full line and branch coverage, and both mutant bars met.
* Constraints for modes `func` and `shift`, read again after the clock tree so that port budgets count from the mean clock arrival.
* The flow of release 1.1 from RTL to release 1.0's GDS, then the clock-layer ECO (`make signoff` at 1fe3053): synthesis, floorplan, power grid, scan, placement, clock tree on M5 and M6 with the macros hung on the register tree, a clock route of the trunks alone on M5 and M6 ahead of the signal route, global route with repair, detailed route with no violation, two routed ECOs, fill and streaming, then the ECO's stages `7_1_trunks` to `7_4_clear`. Run signoff-1fe3053 built it with every route in its first attempt.
* The flow on main (not yet released): the same stages to global route with the hold repair changed, then `5_2_trunks` (pin access, the trunks alone within their pins' windows, trunk rounds), `5_2_route` (every other net, the trunks held), the two routed ECOs with the trunks held (pin access for the ECO's new cells first, `flow/pin_access.tcl`), and the router's check with the keep-out route at the end of the last ECO. A held route that stops on a pin without access point (DRT-1231) is run again with that pin's net unrouted (`eco/neighbour_route.sh`); `flow/5_3_eco.unroute` lists the pins on which the first ECO's route has stopped, so that a rebuild unroutes their nets from the start.
* The hand-off views of the ECO's block (`make handoff`, described in `doc/integration.rst`): GDS, abstract, netlist, SPEF, SDC of each mode, a timing model for each corner in mode `func` and for SS and FF in mode `shift`, each model written in a session of its own, and a trial of them as the top reads them (`make handoff-trial`, run handoff-1fe3053 in `runs/handoff.rst`), in which every model reads the routed netlist's worst slack in every port group, corner and mode; the trial fails a model more than 2 ps above the netlist. `doc/integration.rst` is the guide for the top: pins by edge and layer, the supply straps and the block's share of the IR-drop budget, the clocks' insertion delays and the input hold requirements at each corner (read from this release's views by `scripts/integration_figures.py`), resets, link start-up and the scan chains.
* Timing, slew and every other `signoff` check in both modes at SS, TT and FF, with the `[frozen]` table, the lock and the record (`SIGNOFF PASS etu_eco` with the release bars in run signoff-1fe3053, from an empty build folder at one commit).
* The own checks of the routed block (`make check-layout`, `make scan-sim`, `make xsim`), each shown failing on a bad input by its `-bad` target, all passing on the block of release 1.1, the clock-layer rule included.
* The planned size, corrected to 87,000 placed cells and derived by unit (`doc/spec.rst`, Cell count).

Open:

* CI takes 24:20 on an idle machine against the aim of 20 (run ci-e9019dd in `runs/ci-time.rst`; the rehearsal of release 1.1's commit, ci-1fe3053, passed in 28:56 beside the first stages of the release build): global placement alone takes over 16, 12 of them in one single-threaded rebuffering pass of the timing-driven placer, and shortening it changes the placement of the routed block.
* `make signoff` from an empty build folder took 5:30:23 at fifteen threads, every core of the machine (run signoff-1fe3053), 23 seconds over five and a half hours, so the aim of about five and a half hours for one run holds only with no margin; at twelve threads the flow part alone took 25 minutes longer (signoff-2c637af).
* DRC runs on 124 of the die's 620 windows of 10 um, as in every run; the other windows need `--seed`, and 41,857 markers in 16 rules that stock blocks break too are left unjudged by the signoff command.
* The router's own check reports markers that signoff's routing check does not count, on the ECO's block (971 of one net alone, 21 of one trunk alone, 86 between two other nets) as on release 1.0's (943, 25 and 81); none lies between a trunk and another net on the ECO's block (run eco-e12ae29, `runs/trunks.rst`).
* Release 1.0 stays recorded as made (`runs/release-1.0.rst`) with its clock-layer miss; release 1.1 replaces it.
* The next release (main's flow): the candidate block's sign-off, power at TT against the 150.21 mW target, the hand-off trial, the DRC draws with `--seed 1` to `--seed 4`, the router check's markers named and judged against the kit's deck, and `make signoff` from an empty build folder within 5 hours have not run. The first ECO's change for port buffers before hold buffers (a2c1568) is not built yet.
* In main's flow the held routes read end-of-line and corner rules neither against the held trunks, so the last ECO's check found 149 markers between a trunk and another net in run hold-1e39dd2 and its keep-out route needed two rounds; holding every trunk shape grown by the keep-out in the held routes (`ETU_TRUNK_KEEP_OUT=1`, in `eco/neighbour_route.py`) has not been tried.

Known weaknesses:

* A configuration with no peer enabled carries no traffic.
* `WINDOW_DEPTH` 128 is not supported, and 127 is the limit (`doc/spec.rst`, Steps, windows and sequence numbers), so `make sim-depth` runs depths 48 and 127 in place of 128.
* The bench checks the order between peers only where the specification fixes it, and its `test_mode` checks keep `scan_en` low.
* An APB access whose `tclk` half acted before a `tclk` reset can complete without `apb_pslverr`, as `doc/interface.rst` states, because the `pclk` half sees that reset two cycles late.
* Two mutants survive: a stuck reset in a reorder read grant, which changes only the first reset cycle, and a transmitter's `send_acks` stuck high, whose changes still leave in a later control word.
* The clock-layer check counts a trunk shape within 0.32 um of one of its pins as pin access, the reach of a via stack past one neighbour's track and an M5 strap pair; a stack that must pass more occupied tracks counts as a miss.
* Mode `func` holds `scan_en` low and mode `shift` holds it high, so no view and neither mode times its switch between shift and capture.
* The hand-off timing models of release 1.0 were optimistic by 46 to 96 ps at the `tclk` inputs. Those of release 1.1 read the routed netlist's worst slack in every port group at every corner and mode in the hand-off trial (run handoff-1fe3053 in `runs/handoff.rst`), but only with ideal clocks and the SDC's drivers and loads, only in OpenSTA, and with a second clock-to-output group per output that a timer keeping one group per arc would lose.
* Release 1.1's ECO, and main's last ECO, keep the trunks off the neighbours' rules by a keep-out around the trunk shapes next to each marker, because the router reads neither end-of-line nor corner rules against a shape that it holds; a later metal ECO beside a trunk must run that check again (`eco/clear.sh`).
* The SRAM timing rests on the fakeram macros' typical-only view, so every timing figure is an estimate.
* The hand-off SDC times the ports against clock pins inside the block, as the block's own constraints do, and fixes its reference register from the SS session.

## Tools

`signoff` is a required tool: it is the project's sign-off, and CI runs it.
The flow needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout as installed on the `chip` machine, and `make model` needs Debian's `rumur` package.

## Test command

`bash .ci/run` runs `make ci`, which runs, side by side where they don't depend on each other, `signoff run signoff/etu.toml --only lock,design,bench,mutants,coverage`, the flow through placement, the floorplan and scan check (`scripts/check_floorplan.tcl`) in both modes, and `signoff run --early` on the placed database.

`make signoff` on main builds the flow's block to GDS (its trunks routed first and held), then runs the whole `signoff run signoff/etu.toml` (output in `build/signoff/etu.log`) beside the hand-off views of that block and `make check-layout`, `make scan-sim` and `make xsim` on it, and fails if any part fails.
Release 1.1's `make signoff NUM_CORES=15 SIGNOFF_ARGS=--release` at 1fe3053 from an empty build folder (run signoff-1fe3053) took 5:30:23 with a peak of 36.6 GB in one process: 2:55:39 for the flow to release 1.0's final database, 2:00:10 for the clock-layer ECO and 34:34 for the views, the signoff command and the own checks side by side; the stage times are in `runs/release-1.1.rst`.
The detailed routes and the router's check of the whole block need 32 to 37 GB each, so run one at a time on a 47 GB machine (a check beside a route got that route killed by the kernel once, `runs/trunks.rst`).
`signoff` refuses `--release` with `--record`, so the record rows of `runs/signoff.csv` come from a run with `SIGNOFF_ARGS=--record` and the release run compares against them.
Other targets: `make handoff` (the hand-off views in `build/handoff`), `make handoff-trial` (the views read as a top reads them), `make sim` (the bench with the project's own cell models), `make sim-depth` (depths 48 and 127), `make model` (Murphi models, outside CI), `make groute` (trial global route on the placed block), and `make check-layout-bad`, `make scan-sim-bad` and `make xsim-bad`; `scripts/hold_classes.tcl`, `scripts/power_classes.py` and `scripts/router_markers.py` measure hold slack by endpoint class, power by class and the router check's markers (`runs/power-recovery.rst`).
