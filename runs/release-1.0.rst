Release 1.0, runs signoff-2c637af and release-2c637af
######################################################

Release 1.0 of etu is the block that ``make signoff`` built at commit 2c637af from an empty build folder.
The commits after 2c637af change only the README, this record, the run table, the CI-time record, the pending text and the integration guide, so the release commit builds the same block.

How it was run
==============

* A fresh clone of commit 2c637af, with ``build/`` linked to an empty folder under /var/cache, on the 15-core machine with nothing else running at first.
* ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``: the flow from RTL to GDS, the hand-off views, ``signoff run signoff/etu.toml -j 12 --record --out build/signoff/etu`` and the own checks. Twelve threads in place of the Makefile's eight were given on the command line, because at eight the stage times of the earlier runs added up to about five and a half hours. This is run signoff-2c637af.
* ``signoff run signoff/etu.toml -j 4 --release --out build/signoff/release`` on the same build folder, started once the views were written, beside the sign-off run's own checks. This is run release-2c637af.
* The clone has no locked copy of the limits beside it, so both runs report ``lock`` as not applicable. ``signoff run signoff/etu.toml --only lock`` was run at the same commit in the project's working copy, where the locked limits are present: PASS, 2 of 2 items.

Stage times
===========

Twelve threads, from the stage databases' times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes and seconds
   * - synthesis (with the Liberty copies)
     - 5:35
   * - floorplan and power grid
     - 0:23
   * - global placement
     - 17:11
   * - scan stitching and detailed placement
     - 1:16
   * - clock tree and its repair
     - 5:07
   * - clock route of the trunks, global route and repair
     - 11:15
   * - detailed route (0 markers after the sixth pass, peak 32.4 GB)
     - 66:45
   * - extraction for the first routed ECO
     - 1:04
   * - first routed ECO: repair
     - 3:43
   * - first routed ECO: detailed route (one attempt, 1,036 markers after the first pass, 0 after the fourth, peak 32.8 GB)
     - 43:03
   * - extraction for the last ECO
     - 1:13
   * - last ECO: repair
     - 4:15
   * - last ECO: detailed route (one attempt, peak 32.2 GB)
     - 38:17
   * - final stage, GDS, SPEF
     - 1:44
   * - hand-off views (abstract, netlist, SDC of each mode, five timing models, each model in a session of its own)
     - 6:59
   * - flow and views together
     - 3:27:50
   * - sign-off run of signoff-2c637af (twelve threads)
     - 40:15
   * - own checks
     - 11:36

The router's own elapsed time was 63:40 for the detailed route at twelve threads, against 102:13 at eight (route-9c9a570), and 39:48 and 35:06 for the two ECO routes, against 52:19 and 55:19 at eight (eco-c1f6d8e).
``flow/5_3_eco.unroute`` started the first ECO's route with the pin on which the earlier routes of this block had stopped (DRT-1231), and both ECO routes finished in their first attempt.

The block is the block of eco-c1f6d8e
=====================================

Every stage database up to ``6_final.odb`` is byte for byte the one of runs route-9c9a570 and eco-c1f6d8e (MD5 of ``1_synth.v``, ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``, both ECOs' repaired and routed databases, and ``6_final.odb``), although those were built with eight threads and in steps.
The GDS differs from eco-c1f6d8e's only in the date fields of its 197 library and structure headers (a record-by-record comparison of its 13,564,835 records), and the SPEF only in its date line.
Of the hand-off views, the abstract, netlist and the five timing models are byte for byte those of eco-c1f6d8e, and the SDC of each mode holds the same lines in another order.
The layout picture made from this run's ``6_final.def`` by ``scripts/layout_picture.py`` is byte for byte ``runs/etu-route.png``.
So the figures of signoff-c1f6d8e and handoff-eco-c1f6d8e hold for release 1.0, and the figures below were read again from this run.

Verdicts
========

Lines from the reports::

    SIGNOFF PASS etu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record    (signoff-2c637af, --record, 40:15)
    SIGNOFF PASS etu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults    (release-2c637af, --release, exit 0, 1:16:38)

.. list-table::
   :header-rows: 1

   * - Check
     - Result in signoff-2c637af
   * - bench, coverage, mutants
     - pass; 15 of 15 bench items, 100% of lines and of branches, 29 of 30 mutants and 19 of 20 in control logic (the two known survivors)
   * - slack
     - pass; setup +3.7 ps at SS (``g_link[0].u_link_tx.phase[0]`` to ``crc_acc[23]``), +133.0 ps at TT and +195.0 ps at FF in mode ``func``; hold +25.8, +14.0 and +8.0 ps at SS, TT and FF, the same in mode ``shift``
   * - electrical
     - pass; every port buffered, worst slew 296.4 ps at SS against 320
   * - clocks
     - pass; ``tclk`` port skew 21.3 ps at SS against 50, worst clock slew 47.2 ps at TT against 60, mean ``tclk`` arrival 333.7, 247.3 and 197.9 ps at SS, TT and FF
   * - power, ir
     - pass; 151.0 mW at TT on the workload (96.2 of it in the macros), static drop 1.44% (10.1 mV) on VDD and 1.16% (8.1 mV) on VSS
   * - drc, lvs, routing
     - pass; 0 router markers, DRC on 124 of the die's 620 windows with 41,569 markers in 16 rules that stock blocks break too left unjudged, LVS with the macros as black boxes
   * - size, placement, grid, macros, design, structure, equiv, rtl, crossings, gatesim, corners, parasitics, sdc, constrained, exceptions, goals
     - pass
   * - lock
     - not applicable in the clone; PASS, 2 of 2, in the working copy at 2c637af
   * - record
     - not applicable with ``--record``; ``runs/signoff.csv`` was written again with the same figures, so the committed file is unchanged

Own checks of ``make signoff`` on the same block:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout``
     - **fail** on clock layers: 327.1 um of trunk wire off M5 and M6 beyond the 0.32 um reach, on the 181 trunk nets; utilization 55.92%, SLVT 11.3% (9,789 of 86,931 cells), ``tclk`` skew 60.2, 47.7 and 40.8 ps at SS, TT and FF over 12,394 sinks, padding on 19,449 cells, zero shapes on 748 reserved M7 tracks
   * - ``make scan-sim``
     - pass; 16 chains shifted with four patterns, 14 of 826 flops, one of 812 and one of 102 (the ``pclk`` chain), all straight, 0 mismatches
   * - ``make xsim``
     - pass; 2,272 samples of 16 control outputs, 0 failures

``make signoff`` exited with status 2 after 4:19:41 (peak 33.6 GB), because the clock-layer check fails; every other part passed.

What failed or went unchecked
=============================

* The clock-layer rule (``signoff/pending``): 327.1 um of trunk wire off M5 and M6 on the routed block, after three attempts described in ``runs/trunks.rst``. So the block is **not signed off**, and release 1.0 is made from this block with that miss listed.
* The release bars of ``signoff`` passed (run release-2c637af, ``record`` 20 of 20 against the committed ``runs/signoff.csv``): the pending list's only row names the project's own clock-layer check, which ``signoff`` does not make, so the release run does not see the miss. Release 1.0 therefore rests on ``make signoff``, which fails.
* ``lock`` was compared in the working copy, not in the clone that built the block.
* DRC ran on 124 of 620 windows, as in every earlier run; other windows need ``--seed``.
* The hand-off trial (``make handoff-trial``) was not run again on this run's views; run handoff-eco-c1f6d8e (``runs/handoff.rst``) read views that are byte for byte these apart from the GDS's and SPEF's dates and the order of the SDC's lines.
* SRAM timing rests on the fakeram macros' typical-only view, so every timing figure is an estimate.

CI rehearsal ci-2c637af (``bash .ci/run`` in a fresh clone of 2c637af with an empty HOME, beside the release run) passed in 29:46 (``runs/ci-time.rst``).
