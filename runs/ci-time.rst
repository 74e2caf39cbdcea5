CI time, runs ci-before and ci-after
====================================

CI runs ``bash .ci/run``, which runs ``make ci``: the function checks of ``signoff`` (``--only lock,design,bench,mutants,coverage``), the flow through placement, the floorplan and scan check in both modes, and ``signoff --early`` on the placed database.
The specification aims at 20 minutes.
Both runs below were rehearsals in a fresh clone with an empty build folder and an empty HOME, started as CI starts it (``env -i PATH FLOW_HOME PDK_ROOT HOME=<empty> bash .ci/run``), with every output line stamped.
All three ran beside an 8-thread detailed route of the block, so their times are loaded figures, and ci-after was the more loaded of the first two.
Run ci-2e60b7c is the rehearsal of the committed CI (``bash .ci/run`` in a clean clone, empty HOME), timed as a whole only.

.. list-table::
   :header-rows: 1

   * - Run
     - Start and end
     - Commit
     - Result
   * - ci-before
     - 13:24:39 to 14:02:54
     - b2716d7, with the locked limits
     - exit 0, 38:15
   * - ci-after
     - 14:45:11 to 15:14:39
     - b2716d7, with the locked limits and the CI targets of bc1d7f5
     - exit 0, 29:28
   * - ci-2e60b7c
     - 15:48 to 16:13
     - 2e60b7c, as committed
     - exit 0, 24:56

.. list-table:: Time by part (minutes and seconds)
   :header-rows: 1

   * - Part
     - ci-before
     - ci-after
   * - ``signoff`` function checks (design 9 s, bench 50 s, coverage 55 s, mutants 276 s before)
     - 4:37
     - 5:29, beside the flow
   * - synthesis and its database
     - 5:55
     - 6:00
   * - floorplan
     - 0:22
     - 0:27
   * - global placement
     - 16:39
     - 18:52
   * - of which the first timing-driven rebuffering, on one core
     - 12:06
     - 14:10
   * - scan stitching and detailed placement
     - 1:18
     - 1:17
   * - floorplan and scan check, func and shift
     - 3:18 and 3:12
     - 2:42 and 2:44, side by side
   * - ``signoff --early``
     - 2:46
     - 2:38, beside the checks
   * - whole CI
     - 38:15
     - 29:28

The change runs the parts side by side (``make -j 4 -k``): the function checks need only the sources and run beside synthesis and placement, and the floorplan check of each mode runs beside ``signoff --early`` once placement is done.
Every part still runs with the same command, thread count and result: placement read setup WNS -76.1 ps, TNS -215.2 ps and hold WNS +11.2 ps in both runs, and all 15 floorplan checks passed in each mode.

A run of ``flow/place.tcl`` alone with 14 threads gave the same placement in 20:04, since the rebuffering pass runs on one core, so CI keeps the flow's 8 threads and its placement stays the flow's own.

The 20-minute aim is not reached.
The critical path is now synthesis, global placement, detailed placement and the slowest check, and global placement alone takes over 16 minutes, 12 of them in the timing-driven placer's first rebuffering pass.
Shortening that pass changes the placement and with it every later stage, so it waits for a full rebuild of the block.
Each floorplan check spends about 2 minutes 20 seconds of its 3 on the supply check.
No run was timed on an idle machine.

Rehearsal ci-c1f6d8e ran ``bash .ci/run`` in a fresh clone of c1f6d8e with an empty HOME and passed in 27:15 (exit 0).
It ran beside an 8-thread detailed route and the hand-off trial, so its time is a loaded figure again.
Bench (15 of 15 items), coverage, mutants and design passed, the floorplan and scan check passed 15 of 15 in each mode, and ``signoff --early`` passed placement, constrained, exceptions and sdc.
The lock check had nothing to compare in that clone's folder and reported itself not applicable.
The commits after c1f6d8e change run records, documents and the text of the project's own pending row, and no check that CI runs.

Rehearsal ci-e9019dd ran the same way at commit e9019dd with nothing else running on the machine, the first unloaded run, and passed in 24:20 (exit 0).
Its parts: the function checks 4:28 beside the flow, synthesis 4:30, floorplan 0:16, global placement 15:30, scan stitching and detailed placement 1:16, and the floorplan checks with ``signoff --early`` 2:44 side by side.
So even unloaded, global placement alone takes nearly two thirds of CI, and the aim of 20 minutes is missed by about 4.

Rehearsal ci-2c637af ran the same way at commit 2c637af, the commit of release 1.0's build, beside the four-thread release run ``signoff run --release`` and the own checks of ``make signoff``, and passed in 29:46 (exit 0).
Its parts, from its stage databases' times: synthesis and its database 5:54, floorplan 0:30, global placement 18:23, scan stitching and detailed placement 1:32, and the floorplan checks with ``signoff --early`` 3:27 side by side, with the function checks beside the flow.
It is a loaded figure; the unloaded one stays that of ci-e9019dd.

Rehearsal ci-0720092 ran the same way at commit 0720092, which adds ``signoff validate signoff/etu_eco.toml`` to the function checks, beside a fourteen-thread trunk route of the clock-layer ECO, and passed in 27:59 (exit 0).
The function checks, the floorplan and scan check (15 of 15 in each mode) and ``signoff --early`` (4 passed) passed, and the ECO's configuration validated.
It is a loaded figure; the unloaded one stays that of ci-e9019dd.

Rehearsal ci-7332bca ran the same way at commit 7332bca, which adds the stage ``7_4_clear`` to the ECO and runs the signoff command of ``make signoff`` beside the views and own checks, beside a ten-thread ``signoff run signoff/etu_eco.toml --release`` of the ECO's block, and passed in 28:22 (exit 0).
The ECO's configuration validated, the function checks passed (design, bench 15 of 15, coverage, mutants), the floorplan and scan check passed 15 of 15 in each mode, and ``signoff --early`` passed placement, constrained, exceptions and sdc.
It is a loaded figure; the unloaded one stays that of ci-e9019dd.

Rehearsal ci-1fe3053 ran the same way at commit 1fe3053, the commit of release 1.1's build, beside the first stages of that build (``make signoff NUM_CORES=15``, synthesis to clock tree), and passed in 28:56 (exit 0).
Its parts, from its stage databases' times: synthesis and its database 4:36, floorplan 0:20, global placement 19:25, scan stitching and detailed placement 1:21, and the floorplan checks with ``signoff --early`` 3:14 side by side, with the function checks beside the flow (design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2), and the ECO's configuration validated.
The floorplan and scan check passed 15 of 15 in each mode, and ``signoff --early`` passed placement, constrained, exceptions and sdc; the lock check had nothing to compare in that clone's folder and reported itself not applicable.
It is a loaded figure; the unloaded one stays that of ci-e9019dd.
