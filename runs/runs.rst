Runs
####

Each row is one run of the flow at the commit given, from a clean build folder unless the second column names the run whose stages it started from.
Timing is at the SS corner (0.63 V, 100 C) with scan flops in, 30 ps setup uncertainty, the SDC's 5% derates, and ideal clocks before the clock tree.
Area is standard-cell area without taps, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Depth
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - place-d64
     - working tree before 2941a2c
     - 64
     - detailed placement
     - 91,241 (synthesis)
     - -66.0
     - -12,554.9
     - 11.2
     - not run
     - not run
     - 13,306
   * - place-d32
     - working tree of 2941a2c
     - 32
     - detailed placement
     - 74,721 placed, 13,517 taps
     - 23.7
     - 0.0
     - 11.4
     - not run
     - not run
     - 11,240

   * - groute-d32
     - working tree of 2941a2c
     - 32
     - trial global route
     - 75,204 (synthesis)
     - -194.5
     - -3,830.0
     - 11.7
     - 0
     - not run
     - 11,300

   * - groute-7a81503
     - 7a81503
     - 32
     - trial global route
     - 75,097 (synthesis), 12,181 flip-flops
     - -27.1 (placed +25.8)
     - -423.0 (placed 0.0)
     - 11.6
     - 0
     - not run
     - 11,300

   * - grt-pass1
     - working tree of 2196cfa without the merge flag reset and the late-increment drop
     - 32
     - clock tree, global route and repair
     - 86,931 placed, 7,372 hold buffers
     - 2.7 (tree +15.2)
     - 0.0
     - 9.6
     - 0
     - not run
     - 12,154

   * - route-e4274a9
     - e4274a9, RTL of 2196cfa
     - 32
     - detailed route and fill (routed ECO not finished)
     - 86,844 placed, about 7,600 hold buffers
     - -35.0 (signoff, SS)
     - -153.3
     - -7.2 (signoff, FF)
     - 0
     - 0 router markers
     - 12,561 with taps

   * - eco-caa7261
     - caa7261, RTL of 2196cfa, from the detailed route of route-e4274a9
     - 32
     - routed ECO, fill and GDS
     - 86,897 placed
     - 0.3 (signoff, SS)
     - 0.0
     - -3.2 (signoff, FF)
     - 0
     - 0 router markers
     - 12,168

   * - eco-1e6c93d
     - 1e6c93d, RTL of 2196cfa, from the block of eco-caa7261
     - 32
     - last ECO, fill, GDS and hand-off views
     - 86,925 placed
     - 8.3 (signoff, SS)
     - 0.0
     - 7.8 (signoff, FF)
     - 0
     - 0 router markers
     - 12,170

   * - route-9c9a570
     - 9c9a570, RTL of 2196cfa, from the clock tree of route-e4274a9
     - 32
     - clock route, global route with repair, detailed route
     - 86,844 placed
     - -36.1 (extracted, SS)
     - -237.9
     - -7.8 (extracted)
     - 0
     - 0 router markers
     - 12,561 with taps

   * - eco-ebe1650, eco-3afd014 and eco-da3b69b
     - ebe1650, 3afd014 and da3b69b, from the detailed route of route-9c9a570
     - 32
     - routed ECO, stopped in its detailed route (DRT-1231)
     - 86,897 placed
     - +6.0 (repair's estimate)
     - 0.0
     - +5.0 (repair's estimate)
     - 0
     - not finished
     - not finished
   * - trunks-9c9a570
     - working tree of cddd9d2, from the global route of route-9c9a570
     - 32
     - detailed route of the clock trunks alone (trial)
     - 86,844 placed
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers on the trunks
     - 12,561 with taps
   * - trunkguides-9c9a570
     - working tree of 2a2d12c, from the global route of route-9c9a570
     - 32
     - detailed route of the clock trunks alone, guides below M5 cut to the pins (trial)
     - 86,844 placed
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers on the trunks
     - 12,561 with taps
   * - eco-c1f6d8e
     - c1f6d8e, from the detailed route of route-9c9a570
     - 32
     - both routed ECOs, fill, GDS and hand-off views
     - 86,931 placed
     - 3.7 (signoff, SS)
     - 0.0
     - 8.0 (signoff, FF)
     - 0
     - 0 router markers
     - 12,171
   * - signoff-2c637af (release 1.0)
     - 2c637af, from an empty build folder, twelve threads
     - 32
     - whole flow to GDS, hand-off views, sign-off run and own checks
     - 86,931 placed
     - 3.7 (signoff, SS)
     - 0.0
     - 8.0 (signoff, FF)
     - 0
     - 0 router markers
     - 12,171
   * - trunkaccess-82b34d1
     - working tree of 82b34d1, from the global route of release 1.0
     - 32
     - detailed route of the clock trunks alone on M5 and M6 with via access on M1 (trial), stopped in its first pass
     - 86,931 placed
     - not timed
     - not timed
     - not timed
     - 0
     - 243 pins not reached (DRT-0255)
     - 12,171
   * - trunkfence-82b34d1
     - working tree of 82b34d1, from the global route of release 1.0
     - 32
     - detailed route of the clock trunks alone, M1 to M4 fenced but for the pin windows (trial), stopped in its second pass
     - 86,931 placed
     - not timed
     - not timed
     - not timed
     - 0
     - 181 router markers after the first pass
     - 12,171
   * - eco-trunks-82b34d1
     - working tree of 82b34d1, from the final database of release 1.0, fourteen threads
     - 32
     - clock-layer ECO: first trunk route and further trunk rounds
     - 86,931 placed
     - not timed
     - not timed
     - not timed
     - 0
     - 8 router markers after the first trunk route
     - 12,171
   * - eco-132cc3f
     - 132cc3f (make in the working build folder), fourteen threads
     - 32
     - clock-layer ECO: first trunk route with windows sized by the spacing table
     - 86,931 placed
     - not timed
     - not timed
     - not timed
     - 0
     - 3 router markers, 2.7 um of trunk wire past the reach
     - 12,171
   * - eco-9e26f87
     - 9e26f87 (make eco-gds in the working build folder), fourteen threads
     - 32
     - clock-layer ECO to GDS: trunk rounds, neighbour route with the trunks as obstructions
     - 86,931 placed
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers, 0.0 um of trunk wire past the reach
     - 12,171
   * - signoff-eco-9e26f87
     - 9e26f87 (make signoff in the working build folder), fourteen threads
     - 32
     - sign-off of the ECO's block: SIGNOFF FAIL on routing, drc and record
     - 86,931 placed
     - +3.2
     - 0
     - +6.9 (FF)
     - 0
     - 36 routing violations between trunks and neighbours, 2 DRC markers
     - 12,171
   * - routing-special-cfb3777
     - cfb3777 (neighbour route with the trunks as special wires, then signoff --only routing), fourteen threads
     - 32
     - clock-layer ECO: trial of the neighbour route, not kept
     - 86,931 placed
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers, 53 routing violations between trunks and neighbours
     - 12,171
   * - eco-e12ae29
     - e12ae29 (make of 7_4_clear in the working build folder), fourteen threads
     - 32
     - clock-layer ECO: the router's check and one route of 15 neighbours with keep-outs
     - 86,931 placed
     - not timed
     - not timed
     - not timed
     - 0
     - 36 markers between trunks and neighbours before, 0 after
     - 12,171
   * - signoff-eco-e12ae29
     - e12ae29 (make signoff --record in the working build folder), fourteen threads
     - 32
     - sign-off of the ECO's block: SIGNOFF PASS, own checks pass
     - 86,931 placed
     - +3.2
     - 0
     - +6.9 (FF)
     - 0
     - 0 routing violations, 0 DRC markers, 0.0 um of trunk wire past the reach
     - 12,171
   * - eco-7332bca
     - 7332bca (make of 7_4_clear with the known pin in the working build folder), fourteen threads
     - 32
     - clock-layer ECO: 7_4_clear in one route attempt, 40 minutes
     - 86,931 placed
     - not timed
     - not timed
     - not timed
     - 0
     - database byte for byte that of eco-e12ae29
     - 12,171
   * - signoff-eco-7332bca
     - 7332bca (make signoff --record in the working build folder, signoff beside views and own checks), fourteen threads
     - 32
     - sign-off of the ECO's block: SIGNOFF PASS, own checks pass, 32:40
     - 86,931 placed
     - +3.2
     - 0
     - +6.9 (FF)
     - 0
     - 0 routing violations, 0 DRC markers, 0.0 um of trunk wire past the reach
     - 12,171
   * - release-eco-3443224
     - 3443224 (signoff run --release on the block of signoff-eco-7332bca), ten threads
     - 32
     - release bars on the ECO's block: SIGNOFF PASS, 30 passed, record 20 of 20
     - 86,931 placed
     - +3.2
     - 0
     - +6.9 (FF)
     - 0
     - 0 routing violations, 0 DRC markers
     - 12,171
   * - signoff-1fe3053
     - 1fe3053 (make signoff SIGNOFF_ARGS=--release in a fresh clone, empty build folder, locked limits beside it), fifteen threads
     - 32
     - release 1.1: release 1.0's block, the clock-layer ECO, views, SIGNOFF PASS with the release bars (30 passed, lock 1 of 1, record 20 of 20), own checks pass, 5:30:23
     - 86,931 placed
     - +3.2
     - 0
     - +6.9 (FF)
     - 0
     - 0 routing violations, 0 DRC markers, 0.0 um of trunk wire past the reach
     - 12,171
   * - handoff-1fe3053
     - 1fe3053 (make handoff-trial on the views of signoff-1fe3053), fifteen threads
     - 32
     - hand-off trial: every view read, every model equal to the netlist in every port group (+0.0 ps), 7:23
     - 86,931 placed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,171
   * - ci-1fe3053
     - 1fe3053 (bash .ci/run in a fresh clone, empty HOME), beside signoff-1fe3053's first stages
     - 32
     - CI: function checks, flow to placement, floorplan checks, signoff --early: pass, 28:56
     - not counted
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read

   * - measure-1fe3053
     - fed285a (scripts of d4f6fae: count_cells, hold_classes at SS, TT and FF, power_classes) on the block and power table of signoff-1fe3053
     - 32
     - measurement of release 1.1's block: 7,647 hold-fix buffers, 1.539 mW of 150.980 at TT in them (``runs/power-recovery.rst``)
     - 86,931 placed
     - not timed
     - not timed
     - +6.9 (FF, routed); without the hold-fix buffers -64.1 (SS), -47.7 (TT), -45.0 (FF) on placement estimates
     - not run
     - not run
     - not read
   * - hbA, hbB, hbD
     - working tree of d4f6fae with margins varied, from release 1.1's placement, five threads each, three side by side
     - 32
     - clock tree and global route: hold buffers allowed; margins 10/10 (hbA), 0/0 (hbB), none after the tree and 10 (hbD, stopped)
     - hold buffers after global route: 3,129 (hbA), 2,069 (hbB)
     - +4.4 (hbA), +8.6 (hbB) after global route
     - 0 (hbA, hbB) after global route
     - +8.8 (hbA), 0.0 (hbB) after global route
     - not read
     - not run
     - not read
   * - trunks-7a06a8f
     - 7a06a8f (pin_access.tcl as in 1e39dd2) on hbB's global route, fifteen threads
     - 32
     - stage 5_2_trunks: pin access, the 181 trunks alone, three rounds, 30:51; layout check: 0.0 um of trunk wire past the reach
     - 2,069 hold buffers
     - not timed
     - not timed
     - not timed
     - not run
     - trunks only
     - not read
   * - hold-1e39dd2
     - worktree of 1e39dd2, then e2155c8 and 388ab13 after two stops, stages before 5_2_route from hbB and trunks-7a06a8f; make signoff NUM_CORES=15 SIGNOFF_ARGS=--record
     - 32
     - from 5_2_route to the final database (keep-out route in two rounds), views, make check-layout passed (tclk skew 58.9 ps at SS); signoff command, scan-sim and xsim not finished; not signed off
     - 81,993 placed, 2,196 hold-fix
     - +6.6 (own STA before the keep-out route)
     - 0
     - +2.0 (FF, same)
     - 0
     - 0 router markers after each held route; router check: 0 markers between a trunk and another net after round 2; 0.0 um of trunk wire past the reach
     - not read
   * - hold-1e39dd2-sta
     - scripts of the commit that records it (extract_stage.tcl, hold_classes.tcl at SS, TT and FF) on 5_4_held.odb of hold-1e39dd2
     - 32
     - own STA of the candidate before the keep-out route, func constraints with scan_en and test_mode freed
     - 81,993 placed
     - +6.6 (SS)
     - 0
     - +11.4 (SS), +6.8 (TT), +2.0 (FF)
     - not run
     - not run
     - not read
   * - hold-1e39dd2-layout
     - scripts/check_layout.tcl of the commit that records it, on 6_final.odb of hold-1e39dd2, four threads
     - 32
     - layout checks of the candidate's final database: 5 passed, 0 failed
     - 81,993 placed
     - not timed
     - not timed
     - not timed
     - not run
     - 0.0 um of trunk wire past the reach
     - not read
   * - signoff-e105a36
     - e105a36, ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, 4:57:35
     - 32
     - SIGNOFF PASS etu (28 passed), every own check passed
     - 81,425 placed, 2,157 hold-fix
     - +14.1
     - 0
     - +11.5 (+2.0 at FF)
     - none (0 routing violations)
     - pass on 124 of 620 windows
     - not read
   * - release-e105a36
     - ``signoff run --release`` at 1f4edc9 (flow files of e105a36) on signoff-e105a36's block
     - 32
     - SIGNOFF PASS etu with the release bars (29 passed), record 20 of 20, 41:05
     - as signoff-e105a36
     - as signoff-e105a36
     - 0
     - as signoff-e105a36
     - none
     - pass on 124 of 620 windows
     - not read
   * - handoff-e105a36
     - ``make handoff-trial NUM_CORES=4`` on signoff-e105a36's views
     - 32
     - every view read, every model at the routed netlist's worst slack (+0.0 ps), 6:12
     - not counted
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - drc-e105a36-seed1 to -seed4
     - ``signoff run --only drc --seed N`` (N = 1 to 4) on signoff-e105a36's block, lowest priority beside release-e105a36
     - 32
     - stopped at the lowest priority after about 18 of 124 windows each, before any reported
     - not counted
     - not timed
     - not timed
     - not timed
     - not run
     - not judged
     - not read
   * - gating-3ea9858, gating-757b7d8
     - ``make gating-table`` at 3ea9858 and 757b7d8 on release 1.2's RTL, power table and clock nets (signoff-e105a36)
     - 32
     - enable duty of 471 tclk enables on the workload, saving 16.402 mW with one ICGx1 an enable, 14.835 mW with the flow's gates
     - 12,478 flip-flops, 11,263 with an enable
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - so-func
     - ``signoff run --only lock,design,bench,mutants,coverage`` on the gated RTL of b07308e
     - 32
     - SIGNOFF PARTIAL, 5 passed: bench 15 of 15, coverage 100% and 100%, mutants 90% and 95%
     - not counted
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - cg1 to cg9
     - scratch copies of the flow: Yosys ``clockgate`` on release 1.2's RTL (cg1 to cg8, 80 gates) or the gated RTL's placement (cg9), each taken through the clock tree
     - 32
     - tree trials, ``runs/clock-gating.rst``: skew at SS with placement parasitics 238.0 ps (cg1), 84.3 ps (cg8), 53.8 ps (cg9)
     - cg9: 1,004 gates, 643 balancing buffers
     - cg9: +11.7 after the tree
     - not read
     - cg9: -1.2 after the tree, 2,323 hold buffers
     - not run
     - not run
     - not read
   * - cg-304d898
     - 304d898, ``make signoff NUM_CORES=14``, stopped after the tree
     - 32
     - clock tree: skew 123.1, 105.2 and 94.2 ps at SS, TT and FF with placement parasitics (five stand-ins a gate); on its placement the floorplan check passed 15 of 15 in both modes and ``signoff run --early`` 5 checks
     - 61,341 synthesized, 1,004 gates
     - +11.1 after the tree
     - not read
     - -1.8 after the tree
     - not run
     - not run
     - not read
   * - cg-a3ce5e6
     - a3ce5e6, ``make signoff NUM_CORES=14`` from an empty build folder
     - 32
     - global route: stopped, a leaf buffer without loads had no trunk guides
     - 61,341 synthesized, 1,004 gates, 52.38% at placement
     - +11.7 after the tree
     - not read
     - -1.2 after the tree
     - 0 at global route
     - not run
     - not read
   * - cg-89bbdc4
     - 89bbdc4, ``make signoff NUM_CORES=14`` resumed at the tree in cg-a3ce5e6's build folder, stopped in the trunk stage's second repair round
     - 32
     - trunk stage: 1,529 trunks routed alone in 42:54 with 154 markers left, 127 and 108 of them routed again in two rounds; tree skew 53.8, 42.7 and 37.2 ps at SS, TT and FF (placement parasitics)
     - 69,251 placed at global route, 2,415 hold-fix
     - +10.9 at global route
     - not read
     - 0.0 at global route
     - 0 at global route
     - not run
     - not read
   * - ci-2190435
     - ``bash .ci/run`` at 2190435 in a fresh clone with an empty HOME, lowest priority beside cg-a3ce5e6
     - 32
     - passed in 20:31
     - not counted
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - so-func at 9641ebe
     - 9641ebe, ``signoff run --only lock,design,bench,mutants,coverage`` (at 754b49b it failed ``design/bench/runs``, 13 runs against at most 12)
     - 32
     - RTL checks: 5 passed, bench 16 of 16 items, coverage 100% and 100%, mutants 29 of 30 and 19 of 20
     - not counted
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - rel-3caa29d
     - 3caa29d, ``make gds NUM_CORES=15`` in a fresh clone with an empty build folder (3:45:38)
     - 32
     - GDS; 2 of 181 trunks left with markers after eight trunk rounds, every held route in one attempt (``runs/reset-mends.rst``)
     - 81,825 placed, 2,304 hold-fix
     - +16.4
     - not read
     - +10.1
     - 0
     - 0 router violations
     - not read
   * - release-9641ebe
     - 9641ebe, ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--release`` on rel-3caa29d's block, nothing rebuilt (26:17)
     - 32
     - SIGNOFF FAIL: 27 passed, failed crossings (the ``presetn`` synchronizer's first stage read by the APB slave) and clocks (``pclk`` slew 76.9 ps at TT); own clock-layer check failed (0.3 um), scan-sim, xsim and record passed
     - 81,825
     - +16.4
     - not read
     - +10.1, +6.6, +2.0 at SS, TT, FF
     - 0
     - 0 markers on 124 windows
     - not read
   * - handoff-9641ebe
     - ``make handoff-trial NUM_CORES=4`` on release-9641ebe's views (6:03)
     - 32
     - every view read, every model at the netlist's worst slack
     - not counted
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - ci-9641ebe
     - ``bash .ci/run`` at 9641ebe in a fresh clone with an empty HOME, lowest priority beside rel-3caa29d
     - 32
     - passed in 27:34
     - not counted
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - ci-438cc6f
     - ``bash .ci/run`` at 438cc6f in a fresh clone with an empty HOME, on an otherwise idle machine
     - 32
     - passed in 22:50
     - not counted
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - cross-21e1bfc
     - 21e1bfc, ``signoff run --only crossings,structure`` on a database linked from ``make synth`` (no layout, no scan)
     - 32
     - crossing item ``reset/tclk_rst_n`` passes (4 crossings); ``unlisted/shift`` and the structure check fail for the missing scan chains only
     - not counted
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - rel-a7dab10
     - a7dab10, ``make gds NUM_CORES=15`` from the tree in a clone whose placement was built at a8d4f4f (same inputs), stopped in the trunk stage
     - 32
     - tree: two macros on one BUFx8 leaf, clock-pin slew 101.9 ps at SS with the leaf's wire on M2 and M3 (``runs/release-1.2.1.rst``)
     - not counted
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - rel-ac7ee24
     - ac7ee24, ``make gds NUM_CORES=15`` from the tree in the same clone (3:04:38; placement 22:13 before)
     - 32
     - GDS; trunks clean after two trunk rounds, first routed ECO in two attempts (DRT-1231 once) (``runs/release-1.2.1.rst``)
     - 81,243 placed, 2,043 hold-fix
     - +10.9
     - not read
     - +9.0
     - 0
     - 0 router violations
     - not read
   * - release-ac7ee24
     - ac7ee24, ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--release`` on rel-ac7ee24's block, nothing rebuilt (28:55)
     - 32
     - SIGNOFF FAIL: 28 passed, failed record only (wire length 3.4% below release 1.2's row, 2 more excepted endpoints); own checks, scan-sim and xsim passed
     - 81,243
     - +10.9
     - +139.4
     - +9.0, +6.0, +1.9 at SS, TT, FF
     - 0
     - 0 markers on 124 windows
     - not read
   * - record-ac7ee24
     - ac7ee24, ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--record`` on the same block, nothing rebuilt (24:59)
     - 32
     - SIGNOFF PASS: 28 passed; record not applicable, 18 figures written to ``runs/signoff.csv``
     - 81,243
     - +10.9
     - +139.4
     - +9.0, +6.0, +1.9 at SS, TT, FF
     - 0
     - 0 markers on 124 windows
     - not read
   * - release2-ac7ee24
     - ac7ee24 with record-ac7ee24's rows, ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--release`` on the same block, nothing rebuilt
     - 32
     - SIGNOFF PASS: 29 passed, record 20 of 20; own checks, scan-sim and xsim passed (26:57)
     - 81,243
     - +10.9
     - +139.4
     - +9.0, +6.0, +1.9 at SS, TT, FF
     - 0
     - 0 markers on 124 windows
     - not read
   * - handoff-ac7ee24
     - ``make handoff-trial NUM_CORES=4`` on a copy of the views of rel-ac7ee24's block, beside record-ac7ee24
     - 32
     - every view read, every model at the netlist's worst slack
     - not counted
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - ci-416d782
     - ``bash .ci/run`` at 416d782 in a fresh clone with an empty HOME, on an otherwise idle machine
     - 32
     - passed in 22:44
     - not counted
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read

Run groute-d32 read about 220 ps worse at the global route than at placement, because its wire parasitics replace the placer's estimate.
Run groute-7a81503 placed the same design with eight threads and came within 27.1 ps, with the same worst path, so the margin on that path depends on placement, and the path needs a register.
Its worst paths are read in ``runs/groute-trial.rst``.

Records of the runs that decided something:

* ``runs/synth-depth.rst``: the window depth from the first synthesis.
* ``runs/place-merge.rst``: the merge's egress queue and closed flag after the first placement.
* ``runs/groute-trial.rst``: overflow and setup at the trial global route.
* ``runs/trunks.rst``: the clock route of the trunks, the clock-layer figures after the detailed route, the routed ECOs of the new route, and the clock-layer ECO of release 1.1.
* ``runs/ci-time.rst``: CI time by part, before and after the parallel CI targets.
* ``runs/handoff.rst``: the trial of the hand-off views.
* ``runs/closure.rst``: the first pass to GDS, stage by stage, and the routed ECO.
* ``runs/signoff-e4274a9.rst``: the whole sign-off run on that block and the own checks.
* ``runs/signoff-7bd1615.rst``: the whole sign-off run after the routed ECO, from ``make signoff``.
* ``runs/signoff-74c1684.rst``: the whole sign-off run after the last ECO.
* ``runs/signoff-c1f6d8e.rst``: the whole sign-off run of the block routed with the trunks' clock route, after both routed ECOs.
* ``runs/release-1.0.rst``: ``make signoff`` from an empty build folder at one commit, and the release run on its block.
* ``runs/release-1.1.rst``: ``make signoff`` with the release bars from an empty build folder at the commit of release 1.1, and the hand-off trial on its views.
* ``runs/power-recovery.rst``: release 1.1's block measured for power and hold, the targets of the next release, the hold repair trials, the flow's own trunk route and the candidate block.
* ``runs/release-1.2.rst``: ``make signoff`` from an empty build folder at the commit of release 1.2, the release run and the hand-off trial on its block, before and after.
* ``runs/reset-mends.rst``: the two reset faults at the ports, their fixes and bench run, and the layout and sign-off of the first fixed RTL.
* ``runs/release-1.2.1.rst``: the clock-tree steps that mend that layout's misses, the layout of the mended RTL, its release and record runs and the hand-off trial.
* ``runs/router-markers.rst``: the router's own markers against the kit's deck in its drawn windows, on release 1.1, 1.2 and 1.2.1, and the DRC draws with ``--seed`` on release 1.2.1.
* ``runs/clock-gating.rst``: the gating measurement on release 1.2, the target of release 1.3, the review, RTL and bench of the gates, and the clock-tree trials.
