# etu: clock-edge transport unit

`etu` is the clock-edge transport unit of the Kedge emulation processor, a flat ASAP7 hard block with 18 fakeram macros.
It moves 256-bit cross-partition frames between the local emulation fabric and four peer chips over 64-bit links at 1.0 GHz, four frames every five cycles each way, and keeps the chip within a window of emulated steps of its slowest peer.
The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the unit ports in `doc/units.rst`, and the review cases in `doc/design_review.rst`.

![Routed etu of release 1.0 (run signoff-2c637af): reorder buffers (blue) in the north and south bands, retention banks (orange) in the middle band, standard cells in green](runs/etu-route.png)

This is **release 1.0** of etu, and the block is **not signed off**.
`make signoff` built it at commit 2c637af from an empty build folder (run signoff-2c637af), and `signoff` gives SIGNOFF PASS on it in both modes at every corner, but the project's clock-layer check fails (`signoff/pending`), while `signoff run signoff/etu.toml --release` on the same block gives SIGNOFF PASS (run release-2c637af), since the release bars see no open item of their own.
The detailed router put 327.1 um of trunk wire on other layers than M5 and M6 beyond the 0.32 um reach of a pin's via stack (`runs/release-1.0.rst`).

Release 1.1 is in preparation and not made yet.
It is a metal-only ECO on release 1.0's routed database (`eco/`, `make eco`), which routes the 181 clock trunks again on M5 and M6 with a fence of obstructions that leaves M2 to M4 open only within reach of the trunk pins, then routes the nets beside the new trunks around them, and then moves the neighbours that the router's own check, with every net a normal net, finds too close to a trunk, with a keep-out around the trunk shapes there (stage `7_4_clear`).
The RTL, the netlist, the placement, the clock tree and the scripts that build release 1.0 are unchanged, so `make gds` still builds release 1.0's block, and `make signoff-1.0` signs it off alone.
`make signoff` now builds release 1.0's database, then the ECO, writes the hand-off views from the ECO's block, and runs `signoff` on the ECO's configuration (`signoff/etu_eco.toml`, with a `[frozen]` table on release 1.0's database) and the own checks on the ECO's block.
On the ECO's block built in the working build folder, `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` at commit e12ae29 gave `SIGNOFF PASS etu_eco: 29 passed`, with 0 routing violations, 0 DRC markers and 0 changes in the `[frozen]` table, and every own check passed, the clock-layer check with 0.0 um of trunk wire off M5 and M6 past the reach against release 1.0's 327.1 um (run signoff-eco-e12ae29, `runs/trunks.rst`); at commit 7332bca, on the same block, it passed again in 32:40 with the signoff command beside the views and own checks (run signoff-eco-7332bca). `signoff run signoff/etu_eco.toml --release` on that block gave `SIGNOFF PASS etu_eco: 30 passed`, with the lock and the record compared (run release-eco-3443224).
Its setup slack at SS is 0.4 ps and its hold slack at FF 1.1 ps below release 1.0's, both met.
That block was built in steps, and one `make signoff` from an empty build folder, the release run and the hand-off trial on its views from that run are still to come, so release 1.0 stays the release.
![Clock trunks of the ECO's block (run eco-9e26f87; the later stages leave the trunk wires unchanged), made by eco/trunk_picture.py: M5 blue, M6 red, every trunk shape on another metal as a black dot, all of them via stacks within reach of their pins; macros grey](runs/etu-trunks-eco.png)

`runs/etu-trunks-1.0.png` shows release 1.0's trunks in the same way.
The figures below are release 1.0's.

## Targets and results

Figures come from the run named in the last column.
Run signoff-2c637af is `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` at commit 2c637af in a fresh clone with an empty build folder: the flow from RTL to GDS with both routed ECOs, the hand-off views, the signoff command and the own checks, described in `runs/release-1.0.rst`.
Its stage databases are byte for byte those of the earlier runs route-9c9a570 and eco-c1f6d8e, which built the same block in steps, so the figures of those runs' records hold for it too.
SRAM timing rests on the fakeram macros' typical-only view, so every timing figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outbound throughput | at least 0.8 frames per cycle | 0.8000 | bench `test=workload` |
| Inbound throughput | at least 0.8 frames per cycle | 0.8000 | bench `test=workload` |
| Acknowledgment loop | at most 7 cycles | 4 | bench `test=latency` |
| Replay latency | at most 10 cycles | 8 | bench `test=latency` |
| Bench | every run passes | 15 of 15 items | signoff-2c637af |
| Coverage | 90% of lines and of branches | 100% and 100% | signoff-2c637af |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | signoff-2c637af |
| tclk setup at SS | met at 1.0 GHz | met, +3.7 ps WNS | signoff-2c637af |
| Hold at SS, TT and FF | met | met, +25.8, +14.0 and +8.0 ps | signoff-2c637af |
| Slew | Liberty's 320 ps | met, worst 296.4 ps at SS | signoff-2c637af |
| Skew within tclk | at most 80 ps | 60.2 ps at SS, 47.7 at TT, 40.8 at FF | `make check-layout` in signoff-2c637af |
| Placed cells, estimate | about 48,000 | 86,931 without taps, fill and decap | signoff-2c637af |
| Placed cells, corrected plan at `WINDOW_DEPTH` 32 | 87,000 (`doc/spec.rst`, Cell count) | 86,931 without taps, fill and decap | signoff-2c637af |
| Utilization, padding, fill and decap excluded | 56% | 55.92% | `make check-layout` in signoff-2c637af |
| Outline | 1.6:1, fixed at RTL freeze, at most 58,600 um2 | 191.376 x 306.202 um, 58,600 um2 | route-e4274a9 |
| SLVT share | at most 32% of cells | 11.3% | `make check-layout` in signoff-2c637af |
| Scan chains | at most 1,000 flops each | 16 chains, longest 826, every chain flushed | `make scan-sim` in signoff-2c637af |
| Clock nets above the leaf level on M5 and M6 | apart from a via stack at each pin, which reaches 0.32 um | **missed**: no trunk guide off M5 and M6 at the global route, but 327.1 um of trunk wire off them on the routed block (312.0 after the detailed route) | `make check-layout` in signoff-2c637af, and route-9c9a570 |
| Padding | one site each side of cells with five or more signal pins | met, 19,449 cells | `make check-layout` in signoff-2c637af |
| Reserved M7 tracks | zero shapes | zero shapes on 748 tracks | `make check-layout` in signoff-2c637af |
| Static IR drop | within 2% per rail | 1.44% on VDD, 1.16% on VSS | signoff-2c637af |
| DRC, LVS | clean | DRC passes on 124 of 620 windows of 10 um (41,569 markers in 16 rules that stock blocks break too are not judged); LVS traces every wire to its pins, macros as black boxes | signoff-2c637af |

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
* The flow from RTL to GDS (`make gds`): synthesis, floorplan, power grid, scan, placement, clock tree on M5 and M6 with the macros hung on the register tree, a clock route of the trunks alone on M5 and M6 ahead of the signal route, global route with repair, detailed route with no violation, two routed ECOs (port buffers for the scan inputs, slew, setup and hold repair on extracted parasitics, then the last slew nets split and margins of 10 and 8 ps), fill and streaming. Each routed ECO routes in a session of its own, and a route that stops on a pin without access point (DRT-1231) is run again with that pin's net unrouted (`flow/eco_route.sh`); `flow/5_3_eco.unroute` lists the pin on which the first ECO's route stopped, so that a rebuild unroutes its net from the start. One `make signoff` at commit 2c637af built the block this way from an empty build folder, both ECO routes in their first attempt (run signoff-2c637af).
* The hand-off views (`make handoff`, described in `doc/integration.rst`): GDS, abstract, netlist, SPEF, SDC of each mode, a timing model for each corner in mode `func` and for SS and FF in mode `shift`, and a trial of them as the top reads them (`make handoff-trial`, run handoff-eco-c1f6d8e in `runs/handoff.rst`, on views that are byte for byte those of release 1.0 apart from the GDS's and SPEF's dates and the order of the SDC's lines). `doc/integration.rst` is the guide for the top: pins by edge and layer, the supply straps and the block's share of the IR-drop budget, the clocks' insertion delays and the input hold requirements at each corner, resets, link start-up and the scan chains.
* Timing, slew and every other `signoff` check in both modes at SS, TT and FF (SIGNOFF PASS in run signoff-2c637af, from an empty build folder at one commit).
* The own checks of the routed block (`make check-layout`, `make scan-sim`, `make xsim`), each shown failing on a bad input by its `-bad` target; all but the clock-layer rule pass.
* The planned size, corrected to 87,000 placed cells and derived by unit (`doc/spec.rst`, Cell count).

Open:

* Clock layers (in `signoff/pending`): the clock route leaves no trunk guide off M5 and M6, but the detailed router is free to leave a guide's layer, and the routed block of release 1.0 (run signoff-2c637af) carries 327.1 um of trunk wire off M5 and M6 beyond the 0.32 um reach of a pin's via stack (312.0 um after its detailed route). Most of it lies within 0.5 um of a pin, and the rest is short dips to M4 and hops to M7 where a trunk crosses a strap or another net. The check's reach is derived from the cells' pins and the kit's rules, not from what the router does. A second attempt routed the trunks alone before any other net and left as much wire off M5 and M6 (354.4 um), at the same distances from the pins, so the other nets' wires are not the cause: the router leaves M5 and M6 up to half a gcell from a pin and comes back along M4. A third attempt cut the trunks' guides below M5 to their pins plus the reach, and with the trunks routed alone left 248.7 um, so the router, which takes guides as a preference, still leaves M5 and M6 short of the pin (`runs/trunks.rst`). Neither trial was carried into the flow. The clock-layer ECO below meets the rule on its own block, which passes sign-off in the working build folder but is not yet released.
* Release 1.1: the clock-layer ECO (`eco/`) routes every trunk within reach of its own pins (run eco-9e26f87: `7_1_trunks` left 3 router markers and 2.7 um past the reach, two short rounds of the trunks that were left left none, `PASS clock_layers` with 0.0 um). Its first sign-off (run signoff-eco-9e26f87) failed on `routing` (36 violations between trunks and neighbours, which the router does not see against trunks held as obstructions), `drc` (2 M5 markers at one of them) and `record`; holding the trunks as special wires instead left 53 (run routing-special-cfb3777). Stage `7_4_clear` finds those markers by the router's own check with every net a normal net (the same 36) and routes the 15 neighbours again with a keep-out around the trunk shapes next to them (run eco-e12ae29), and the block then signs off: `SIGNOFF PASS etu_eco: 29 passed`, 0 routing violations, 0 DRC markers, setup +3.2 ps at SS, hold +25.6, +14.7 and +6.9 ps, and every own check passing (run signoff-eco-e12ae29, `runs/trunks.rst`). Its setup and fast-corner hold slack are 0.4 and 1.1 ps below release 1.0's. That block was built in steps in the working build folder; one `make signoff` from an empty build folder with `SIGNOFF_ARGS=--release` (the signoff command refuses `--release` with `--record`; the record rows come from signoff-eco-7332bca), and the hand-off trial on the views of that run, have not been run. The router's check also reports 971 markers of one net alone, 21 of one trunk alone and 86 between two other nets on this block, unchanged by the stage, which signoff's routing check does not count; on release 1.0's block, which passed that check with 0 violations, it reports 943, 25 and 81 of them.
* Release 1.0 is made from the block of signoff-2c637af with the clock-layer miss listed: `make signoff` exits with an error on that own check, and `signoff run signoff/etu.toml --release` (run release-2c637af) gives SIGNOFF PASS with 28 checks passed, because the pending row names an own check that `signoff` does not make (`runs/release-1.0.rst`).
* CI takes 24:20 on an idle machine against the aim of 20 (run ci-e9019dd in `runs/ci-time.rst`; the rehearsal of commit 2c637af, ci-2c637af, passed in 29:46 beside the four-thread release run): global placement alone takes over 16, 12 of them in one single-threaded rebuffering pass of the timing-driven placer, and shortening it changes the placement of the routed block.

Known weaknesses:

* A configuration with no peer enabled carries no traffic.
* `WINDOW_DEPTH` 128 is not supported, and 127 is the limit (`doc/spec.rst`, Steps, windows and sequence numbers), so `make sim-depth` runs depths 48 and 127 in place of 128.
* The bench checks the order between peers only where the specification fixes it, and its `test_mode` checks keep `scan_en` low.
* An APB access whose `tclk` half acted before a `tclk` reset can complete without `apb_pslverr`, as `doc/interface.rst` states, because the `pclk` half sees that reset two cycles late.
* Two mutants survive: a stuck reset in a reorder read grant, which changes only the first reset cycle, and a transmitter's `send_acks` stuck high, whose changes still leave in a later control word.
* The clock-layer check counts a trunk shape within 0.32 um of one of its pins as pin access, the reach of a via stack past one neighbour's track and an M5 strap pair; a stack that must pass more occupied tracks counts as a miss.
* Mode `func` holds `scan_en` low and mode `shift` holds it high, so no view and neither mode times its switch between shift and capture.
* The hand-off timing models were optimistic by 46 to 96 ps at the `tclk` inputs up to release 1.0. They are now written so that every port group reads the routed netlist's worst slack at every corner and mode in the hand-off trial (run handoff-models-82b34d1 in `runs/handoff.rst`, and run handoff-eco-e12ae29 on the views of the clock-layer ECO's block), but only with ideal clocks and the SDC's drivers and loads, only in OpenSTA, and with a second clock-to-output group per output that a timer keeping one group per arc would lose.
* The hand-off SDC times the ports against clock pins inside the block, as the block's own constraints do, and fixes its reference register from the SS session.

## Tools

`signoff` is a required tool: it is the project's sign-off, and CI runs it.
The flow needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout as installed on the `chip` machine, and `make model` needs Debian's `rumur` package.

## Test command

`bash .ci/run` runs `make ci`, which runs, side by side where they don't depend on each other, `signoff run signoff/etu.toml --only lock,design,bench,mutants,coverage`, the flow through placement, the floorplan and scan check (`scripts/check_floorplan.tcl`) in both modes, and `signoff run --early` on the placed database.

`make signoff` builds release 1.0's block to GDS, then the clock-layer ECO (`make eco-gds`), then runs the whole `signoff run signoff/etu_eco.toml` (output in `build/signoff/etu_eco.log`) beside the hand-off views of the ECO's block and `make check-layout`, `make scan-sim` and `make xsim` on it, and fails if any part fails; `make signoff-1.0` runs `signoff run signoff/etu.toml` on release 1.0's block.
Release 1.0's `make signoff` from an empty build folder took 3 hours 28 minutes to the hand-off views with `NUM_CORES=12` (run signoff-2c637af), 67 minutes of it in the detailed route and 43 and 38 in the two routed ECOs' routes, then 40 minutes for the sign-off run and 12 for the own checks, 4 hours 20 minutes in all; with the Makefile's eight threads the stage times of runs route-9c9a570 and eco-c1f6d8e add up to about five and a half hours. The detailed route needs about 33 GB, so run one at a time.
With fourteen threads in the working build folder the ECO's stages took 32 minutes for the first trunk route (run eco-132cc3f, 25 GB), 7 for the trunk rounds (eco-9e26f87), 28 to 34 for the neighbour route (eco-9e26f87, eco-e12ae29; 37 GB), 40 for `7_4_clear` with its known pin (eco-7332bca; 37 GB) and under a minute for the final database and GDS, and in run signoff-eco-e12ae29 the ECO's views took 11 minutes, the sign-off run 33 and the own checks 5, one after the other.
The router's check in `7_4_clear` needs about 32 GB as well, so nothing that needs much memory may run beside the ECO (a check beside the neighbour route got that route killed by the kernel once, `runs/trunks.rst`).
`make signoff` from an empty build folder has not been run since the ECO was added; its parts add up to about five and three quarter hours: the flow to release 1.0's final database about 3 hours 20 minutes at twelve threads (signoff-2c637af), the ECO about 1 hour 50 minutes and the views, sign-off run and own checks side by side 33 minutes at fourteen (signoff-eco-7332bca), which is above the aim of five and a half hours for one run.
Other targets: `make handoff` (the hand-off views in `build/handoff`), `make handoff-trial` (the views read as a top reads them), `make sim` (the bench with the project's own cell models), `make sim-depth` (depths 48 and 127), `make model` (Murphi models, outside CI), `make groute` (trial global route on the placed block), and `make check-layout-bad`, `make scan-sim-bad` and `make xsim-bad`.
