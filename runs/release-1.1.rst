Release 1.1, runs signoff-1fe3053 and handoff-1fe3053
#####################################################

Release 1.1 of etu is the block of the clock-layer ECO that ``make signoff`` built at commit 1fe3053 from an empty build folder.
Commit 1fe3053 takes the clock-layer row out of ``signoff/pending``, which leaves the pending list empty; the commits after it change only the README, this record, the run table, the CI-time record, the hand-off record, the integration guide and ``scripts/integration_figures.py``, which reads the guide's figures from the views, so the release commit builds the same block.

How it was run
==============

* A fresh clone of commit 1fe3053 beside the locked limits, with ``build/`` linked to an empty folder under /var/cache, on the 15-core, 47 GB machine.
* ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--release``: the flow from RTL to release 1.0's GDS, the clock-layer ECO (``make eco-gds``), the hand-off views of the ECO's block, ``signoff run signoff/etu_eco.toml -j 15 --release`` and the own checks on the ECO's block, the last three side by side. This is run signoff-1fe3053.
* ``signoff`` refuses ``--release`` together with ``--record`` (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of its own``), so this run's release bars compared its figures with the ``etu_eco`` rows that run signoff-eco-7332bca wrote into ``runs/signoff.csv``, and no separate ``--record`` run was made.
* ``make handoff-trial NUM_CORES=15`` in the same clone on this run's views. This is run handoff-1fe3053.
* CI rehearsal ci-1fe3053 (``bash .ci/run`` in another fresh clone of 1fe3053 with an empty HOME) ran beside the first stages of the build (``runs/ci-time.rst``).

Stage times
===========

Fifteen threads, from the stage databases' and logs' times; the run started at 03:02:53.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes and seconds
   * - synthesis (with the Liberty copies)
     - 4:59
   * - floorplan and power grid
     - 0:20
   * - global placement
     - 19:48
   * - scan stitching and detailed placement
     - 1:23
   * - clock tree and its repair
     - 5:23
   * - clock route of the trunks, global route and repair
     - 9:25
   * - detailed route (router 54:08, peak 33.4 GB)
     - 56:26
   * - extraction for the first routed ECO
     - 1:07
   * - first routed ECO: repair
     - 3:22
   * - first routed ECO: detailed route (one attempt with the listed pin, 1,036 markers after the first pass, 0 after the fourth; router 33:51)
     - 36:11
   * - extraction for the last ECO
     - 1:02
   * - last ECO: repair
     - 3:18
   * - last ECO: detailed route (one attempt, 266 markers after the first pass, 0 after the fourth; router 29:53)
     - 32:18
   * - release 1.0's final database
     - 0:37
   * - flow to release 1.0's final database
     - 2:55:39
   * - ECO ``7_1_trunks`` (router 30:04, peak 25.0 GB)
     - 31:40
   * - ECO ``7_2_trunks``: rounds of 13 and 2 trunks, then none left
     - 11:34
   * - ECO ``7_3_route``: 633 neighbours, 4,688 markers after the first pass, 0 at the end (router 34:29, peak 35.1 GB)
     - 36:02
   * - ECO ``7_4_clear``: check 5:13 (36 markers between a trunk and another net), route of 15 nets in one attempt with the listed pin 30:09 (262, 77, 78, 3, 3, 0 markers; peak 35.7 GB), check 4:34 (none)
     - 40:03
   * - ECO's final database and GDS
     - 0:30
   * - clock-layer ECO
     - 2:00:10
   * - hand-off views of the ECO's block (SPEF, abstract, netlist, SDC of each mode, five timing models, each model in a session of its own), beside the signoff command
     - 12:31
   * - signoff command with the release bars, beside the views and own checks
     - 34:24 (its longest check, ``rtl``, 34:19)
   * - ``make signoff`` in all
     - 5:30:23 (2:55:39 flow, 2:00:10 ECO, 34:34 views, signoff command and own checks; peak 36.6 GB in one process)

The stages were not slowed by other work, except that CI rehearsal ci-1fe3053 ran beside synthesis, floorplan and global placement (03:04 to 03:33), and the hand-off trial beside the signoff command.

The block is the block signed off in steps
==========================================

Every stage database is byte for byte the one in the working build folder, where release 1.0's stages were built at twelve threads (signoff-2c637af and earlier) and the ECO's at fourteen (eco-9e26f87, eco-e12ae29, eco-7332bca): MD5 of ``1_synth.v``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, both routed ECOs' repaired and routed databases, release 1.0's ``6_final.odb`` (75346fa382f11d2a6f49be9b33ae81d0), ``7_1_trunks.odb``, ``7_2_trunks.odb``, ``7_3_route.odb``, and ``7_4_clear.odb`` and the ECO's ``6_final.odb`` (5892a35e7a9943faa9c89d2711a5a307).
Of the hand-off views, the abstract, netlist, SDC of each mode and the five timing models are byte for byte those that run signoff-eco-7332bca wrote.
The layout picture made from the ECO's ``6_final.def`` by ``scripts/layout_picture.py`` is byte for byte ``runs/etu-route.png``, release 1.0's, since the picture shows cells and macros, which the ECO leaves in place.

Verdicts
========

Lines from the reports::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 501 s
    PASS  slack        36 of 36 items passed, 527 s
    PASS  routing      6 of 6 items passed, 1308 s
    PASS  drc          3 of 3 items passed, 1493 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS etu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS clock_layers 181 trunk and 1443 leaf nets, 0.0 um of trunk wire off M5 and M6
    scan-sim: PASS
    xsim: PASS
    handoff-trial: every view read

``make signoff`` exited 0 after 5:30:23, and ``make handoff-trial`` exited 0 after 7:23.

.. list-table::
   :header-rows: 1

   * - Check
     - Result in signoff-1fe3053
     - Release 1.0 (signoff-2c637af, release-2c637af)
   * - bench, coverage, mutants
     - pass; 15 of 15 bench items, 100% of lines and of branches, 29 of 30 mutants and 19 of 20 in control logic (the two known survivors)
     - the same
   * - slack, func
     - pass; setup +3.2 ps at SS (``g_link[0].u_link_tx.phase[0]`` to ``crc_acc[23]``), +133.2 ps at TT and +194.8 ps at FF; hold +25.6, +14.7 and +6.9 ps at SS, TT and FF
     - setup +3.7, +133.0, +195.0 ps; hold +25.8, +14.0, +8.0 ps
   * - slack, shift
     - pass; setup +127.4, +348.1 and +448.3 ps; hold as in ``func``
     - setup +127.1, +348.0, +448.1 ps
   * - electrical
     - pass; every port buffered, worst slew 295.8 ps at SS against 320, worst capacitance 21.0 fF against 23.0
     - worst slew 296.4 ps
   * - clocks
     - pass; ``tclk`` port skew 21.6 ps at SS against 50, worst clock slew 47.8 ps at TT against 60, mean ``tclk`` arrival 336.0, 249.1 and 199.5 ps at SS, TT and FF
     - port skew 21.3 ps, clock slew 47.2 ps, mean arrival 333.7, 247.3, 197.9 ps
   * - power, ir
     - pass; 151.0 mW at TT on the workload (96.2 of it in the macros), static drop 1.44% (10.1 mV) on VDD and 1.16% (8.15 mV) on VSS
     - 151.0 mW; 1.44% and 1.16%
   * - routing
     - pass; 0 violations, 0 shorts, 0 of 88,054 signal nets open, 791,898 um of wire and 904,574 vias
     - 0 violations; 791,757 um, 902,384 vias
   * - drc, lvs
     - pass; 0 markers on 124 of the die's 620 windows, 41,857 markers in 16 rules that stock blocks break too left unjudged; LVS with the macros as black boxes
     - 0 markers on the same windows, 41,569 unjudged
   * - frozen
     - pass; 0 changes in netlist, placement, base layers, pins and outline against release 1.0's ``6_final.odb``; 0 cells added, removed, resized or moved, 949 nets rerouted
     - not applicable
   * - size, placement, grid, macros, design, structure, equiv, rtl, crossings, gatesim, corners, parasitics, sdc, constrained, exceptions, goals
     - pass
     - pass
   * - lock
     - pass, 1 of 1, in the clone that built the block
     - not applicable in the clone; 2 of 2 in the working copy
   * - record
     - pass, 20 of 20 against the ``etu_eco`` rows of ``runs/signoff.csv`` (written by signoff-eco-7332bca)
     - 20 of 20 against the ``etu`` rows

Own checks of ``make signoff`` on the ECO's block:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout``
     - pass; clock layers 0.0 um of trunk wire off M5 and M6 beyond the 0.32 um reach on the 181 trunk nets (release 1.0: 327.1 um), utilization 55.92%, SLVT 11.3% (9,789 of 86,931 cells), ``tclk`` skew 60.3, 47.8 and 40.8 ps at SS, TT and FF over 12,394 sinks, padding on 19,449 cells, zero shapes on 748 reserved M7 tracks
   * - ``make scan-sim``
     - pass; 16 chains shifted, 14 of 826 flops, one of 812 and one of 102 (the ``pclk`` chain), all straight, 0 mismatches
   * - ``make xsim``
     - pass; 2,272 samples of 16 control outputs, 0 failures
   * - ``make handoff-trial`` (run handoff-1fe3053, ``runs/handoff.rst``)
     - pass; every view read, and in every port group of every corner and mode each model reads the routed netlist's worst slack (+0.0 ps)

So the block of release 1.1 is signed off: SIGNOFF PASS on the ECO's configuration with the release bars, in both modes at SS, TT and FF, and every own check passing, the clock-layer rule included.

Against release 1.0
===================

The ECO changed wires and vias only (``[frozen]``: 0 cells added, removed, resized or moved, 949 nets rerouted).
Its setup slack at SS is 0.4 ps smaller (+3.2 against +3.7 ps) and its hold slack at FF 1.1 ps smaller (+6.9 against +8.0 ps), both met; hold at TT is 0.7 ps larger.
At the block's edge, the hold slack at the link, fabric and scan inputs is 2.1 to 5.4 ps smaller than release 1.0's and the ``tclk`` insertion at SS 2.3 ps longer (``runs/handoff.rst``), so the integration guide's figures were read again from this run's views.
Every target that release 1.0 met is met, and the clock-layer rule, which release 1.0 missed, is met.

What failed or went unchecked
=============================

* Nothing failed.
* DRC ran on 124 of 620 windows, as in every earlier run; other windows need ``--seed``.
* The router's own check reports 971 markers of one net alone, 21 of one trunk alone and 86 between two other nets on this block, which signoff's routing check does not count (943, 25 and 81 on release 1.0's block); none lies between a trunk and another net.
* ``--record`` was not run at this commit, since ``signoff`` does not take it with ``--release``; the release bars compared with the rows that signoff-eco-7332bca wrote from the same block.
* SRAM timing rests on the fakeram macros' typical-only view, so every timing figure is an estimate.
* The hand-off trial times the models only with ideal clocks and the SDC's drivers and loads, in OpenSTA.

CI rehearsal ci-1fe3053 (``bash .ci/run`` in a fresh clone of 1fe3053 with an empty HOME, beside the first stages of this run) passed in 28:56 (``runs/ci-time.rst``).
