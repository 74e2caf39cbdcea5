Release 1.2, runs signoff-e105a36, release-e105a36 and handoff-e105a36
#######################################################################

Release 1.2 of etu is the block that ``make signoff`` built at commit e105a36 from an empty build folder: the flow of main with the kit's hold buffers allowed in hold repair, hold margins derived from release 1.1's reports, and the clock trunks routed first by the flow and held in every later route (``runs/power-recovery.rst``).
It replaces release 1.1, a clock-layer ECO on release 1.0's routed database; release 1.2 is a new place and route of the frozen RTL with release 1.1's synthesis, floorplan and placement, byte for byte.
The commits after e105a36 up to the records change no flow input (cac282a takes the flow files back to e105a36's after 46502ab had changed two of them), so the release commit builds the same block.

How it was run
==============

* A fresh clone of commit e105a36 beside the locked limits, with ``build/`` linked to an empty folder under /var/cache, on the 15-core, 47 GB machine.
* ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--record``: the flow from RTL to GDS (the trunks routed first and held), the hand-off views, ``signoff run signoff/etu.toml -j 15 --record`` and the own checks, the last three side by side. This is run signoff-e105a36. ``--record`` wrote the ``etu`` rows of ``runs/signoff.csv``, committed in 1f4edc9.
* ``signoff run signoff/etu.toml -j 15 --release --out build/signoff/release`` in the same clone at 1f4edc9, whose flow files are e105a36's, on the same build. This is run release-e105a36; ``signoff`` refuses ``--release`` together with ``--record``, so the release bars compare with the rows that signoff-e105a36 wrote from the same block.
* ``make handoff-trial NUM_CORES=4`` in the same clone on signoff-e105a36's views, beside the release run. This is run handoff-e105a36.
* ``signoff run signoff/etu.toml --only drc --seed N -j 3 --out build/signoff/drc-seedN`` for N = 1 to 4 on the same block, at the lowest priority beside the release run; they were stopped after about 18 of their 124 windows each, so that the session could end with the release recorded, and decided nothing (``runs/router-markers.rst``).

Stage times
===========

Fifteen threads, from the stage databases' and logs' times; the run started at 15:28:09.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes and seconds
   * - synthesis (with the Liberty copies)
     - 4:59
   * - floorplan and power grid
     - 0:20
   * - global placement
     - 16:55
   * - scan stitching and detailed placement
     - 1:02
   * - clock tree and its hold repair
     - 4:54
   * - clock route, global route and repair
     - 6:23
   * - ``5_2_trunks``: pin access 1:20, the 181 trunks alone 19:42, three trunk rounds 4:18
     - 25:20
   * - ``5_2_route``: every other net, trunks held grown by the keep-out on M4 to M7 (26,785 markers after the first pass, 0 after the eighth; peak 33 GB)
     - 52:34
   * - ``5_3_eco``: extraction 1:10, repair 3:36 (4 port buffers, 237 nets touched), pin access 1:53, held route in three attempts: stopped by DRT-1231 on a scan-enable pin after 8:19 and after 31:02, routed in 29:37 with five pins' nets unrouted
     - 75:37
   * - ``5_4_eco``: extraction 0:48, repair 3:04 (1 hold buffer, 2 slew buffers), pin access 1:51, held route 29:21, router's check 4:54 (6 markers between a trunk and another net, all M2 end-of-line keep-out, on 2 nets), keep-out route of those 2 nets 30:36, check 3:57 (none)
     - 74:37
   * - final database and GDS
     - 0:52
   * - flow to GDS
     - 4:23:33
   * - hand-off views (SPEF, abstract, netlist, SDC of each mode, five timing models, each in a session of its own), beside the signoff command
     - 7:06
   * - signoff command with ``--record``, beside the views and own checks
     - about 34 minutes, to 20:25:45 (its longest check, ``rtl``, 33:48)
   * - ``make signoff`` in all
     - 4:57:35 (peak 34.1 GB in one process)

The stages were not slowed by other work, except that a one-thread reading of ``5_3_eco_access.odb`` (about two minutes, 3 GB) ran beside the third route attempt of ``5_3_eco``, and the four DRC draws of ``--seed 1`` to ``--seed 4`` ran at the lowest priority beside the first 7 minutes of the signoff command before they were stopped, to keep the run within five hours; they were started again after it.
The two stopped attempts of ``5_3_eco`` cost 39:21; with the five pins listed from the start (46502ab, taken back by cac282a for the release), a rebuild would route that stage in one attempt.

Verdicts
========

Lines from the reports (the first seven from release-e105a36, the own checks from signoff-e105a36, the last from handoff-e105a36)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 801 s
    PASS  routing      6 of 6 items passed, 1690 s
    PASS  drc          3 of 3 items passed, 1759 s
    PASS  rtl          7 of 7 items passed, 2450 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS etu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS clock_layers 181 trunk and 1443 leaf nets, 0.0 um of trunk wire off M5 and M6
    scan-sim: PASS
    xsim: PASS
    handoff-trial: every view read

``make signoff`` exited 0 after 4:57:35, the release run exited 0 after 41:05 (peak 11.1 GB), and ``make handoff-trial`` exited 0 after 6:12 (peak 1.2 GB).

.. list-table::
   :header-rows: 1

   * - Check
     - Result in signoff-e105a36 (release-e105a36 where it differs)
     - Release 1.1 (signoff-1fe3053)
   * - bench, coverage, mutants
     - pass; 11 bench runs and 15 of 15 bench items, 100% of lines (811) and of branches (379), 29 of 30 mutants and 19 of 20 in control logic (the two known survivors)
     - the same
   * - slack, func
     - pass; setup +14.1 ps at SS (``g_link[0].u_link_tx.phase[0]`` to ``crc_acc[14]``), +136.3 ps at TT and +201.8 ps at FF (both ``fab_rx_ready`` to ``fab_rx_data[94]``); hold +11.5, +6.7 and +2.0 ps at SS, TT and FF, each on a scan input
     - setup +3.2, +133.2, +194.8 ps; hold +25.6, +14.7, +6.9 ps
   * - slack, shift
     - pass; setup +102.7, +316.4 and +411.9 ps (from ``tclk_rst_n``); hold as in ``func``
     - setup +127.4, +348.1, +448.3 ps
   * - electrical
     - pass; every port buffered, worst slew 311.7 ps at SS against 320, worst capacitance 21.9 fF at FF against 23.0
     - worst slew 295.8 ps, capacitance 21.0 fF
   * - clocks
     - pass; ``tclk`` port skew 20.1 ps at SS against 50, worst clock slew 48.0 ps at TT against 60, mean ``tclk`` arrival at the port registers 320.6, 237.7 and 190.4 ps at SS, TT and FF
     - port skew 21.6 ps, clock slew 47.8 ps, mean arrival 336.0, 249.1, 199.5 ps
   * - power, ir
     - pass; 149.85 mW at TT on the workload (96.2 of it in the macros), static drop 1.415% (9.9 mV) on VDD and 1.174% (8.22 mV) on VSS
     - 150.98 mW; 1.44% and 1.16%
   * - routing
     - pass; 0 violations, 0 shorts, 0 of 82,548 signal nets open, 777,593 um of wire and 880,491 vias
     - 0 violations; 791,898 um, 904,574 vias
   * - drc, lvs
     - pass; 0 markers on 124 of the die's 620 windows, 42,123 markers in 15 rules that stock blocks break too left unjudged; LVS with the macros as black boxes, 0 opens of 82,550 nets, 0 shorts
     - 0 markers on 124 windows, 41,857 unjudged
   * - size, placement, grid, macros, design, structure, equiv, rtl, crossings, gatesim, corners, parasitics, sdc, constrained, exceptions, goals
     - pass
     - pass
   * - lock
     - pass, 3 of 3, in the clone that built the block
     - 1 of 1
   * - record
     - not applicable in signoff-e105a36 (``--record`` wrote 18 figures); pass, 20 of 20, in release-e105a36 against the rows that signoff-e105a36 wrote
     - 20 of 20 against the ``etu_eco`` rows
   * - frozen
     - not applicable: the configuration freezes nothing, since release 1.2 is a new place and route
     - pass against release 1.0's database

Own checks of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout``
     - pass; clock layers 0.0 um of trunk wire off M5 and M6 beyond the 0.32 um reach on the 181 trunk nets, utilization 55.32%, SLVT 12.0% (9,772 of 81,425 cells), ``tclk`` skew 58.1, 45.9 and 39.3 ps at SS, TT and FF over 12,394 sinks, padding on 19,449 cells, zero shapes on 748 reserved M7 tracks
   * - ``make scan-sim``
     - pass; 16 chains shifted, 14 of 826 flops, one of 812 and one of 102 (the ``pclk`` chain), all straight
   * - ``make xsim``
     - pass; 2,272 samples of 16 control outputs, 0 failures
   * - ``make handoff-trial`` (run handoff-e105a36)
     - pass; every view read (the abstract agrees with the documents: 191.376 x 306.202 um, 1,205 pins, 748 open M7 tracks), and in every port group of every corner and mode each model reads the routed netlist's worst slack (+0.0 ps)

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-1fe3053)
     - Release 1.2 (signoff-e105a36)
   * - Hold-fix cells (macro inputs, scan inputs only, other flop inputs)
     - 7,647 (5,211, 769, 1,667), all ``BUFx2_ASAP7_75t_R``
     - 2,157 (1,469, 160, 528), all ``HB4xp67_ASAP7_75t_R`` but one ``BUFx2_ASAP7_75t_R``
   * - Placed cells (taps, fill and decap excluded)
     - 86,931
     - 81,425
   * - Power at TT, mW: total
     - 150.980
     - 149.850
   * - macros (Liberty, fixed)
     - 51.220, 45.000
     - 51.220, 45.000
   * - clock tree (2,834 cells)
     - 15.755
     - 15.593
   * - hold-fix cells
     - 1.539
     - 0.269
   * - flops (12,478)
     - 18.811
     - 18.840
   * - other logic
     - 18.655
     - 18.928
   * - Setup WNS at SS, TT, FF (func), ps
     - +3.2, +133.2, +194.8
     - +14.1, +136.3, +201.8
   * - Hold WNS at SS, TT, FF, ps
     - +25.6, +14.7, +6.9
     - +11.5, +6.7, +2.0
   * - Skew within ``tclk`` at SS, TT, FF, ps
     - 60.3, 47.8, 40.8
     - 58.1, 45.9, 39.3
   * - Utilization
     - 55.92%
     - 55.32%
   * - Wire, vias
     - 791,898 um, 904,574
     - 777,593 um, 880,491
   * - ``make signoff`` from an empty build folder at 15 threads
     - 5:30:23
     - 4:57:35

Power classes come from ``scripts/power_classes.py`` on each run's power table; cells from ``scripts/count_cells.tcl`` on each final database.
The targets of this release (``runs/power-recovery.rst``) are met: 2,157 hold-fix cells against at most 3,800, with hold met at SS, TT and FF; 149.85 mW at TT against at most 150.21; 81,425 placed cells against fewer than 86,931; setup at SS +14.1 ps against the aim of at least +3.2; ``make signoff`` from an empty build folder in 4:57:35 against 5 hours, with 2:25 to spare.
The hold-fix cells draw 1.27 mW less and the clock tree 0.16 mW less; other logic draws 0.27 mW more than in release 1.1, which was not analysed further (the candidate run hold-1e39dd2 had 0.40 mW more there, 0.20 of it in 537 port buffers that the first ECO no longer adds).
Hold slack at FF is +2.0 ps, the 2 ps margin of the routed ECOs (``flow/closure.tcl``), against +6.9 ps in release 1.1, so the block has less hold slack for a top's variation; the integration guide states the block's hold figures at its ports.

What failed or went unchecked
=============================

* The first routed ECO's held route stopped twice with DRT-1231 (a scan-enable pin without an access point, on ``SDFHx1_ASAP7_75t_L`` flops, as in run hold-1e39dd2) and routed in its third and last attempt; had a third pin stopped it, the run would have failed. The pins are listed for the next rebuild in 46502ab, which also allows five attempts; that commit is taken back until after the release.
* The held routes now keep the trunk shapes on M4 to M7 grown by the keep-out, which took the markers between a trunk and another net after the last ECO's held route from 149 (hold-1e39dd2) to 6, all on M2, where the shapes are not grown; one keep-out route of 30:36 cleared them.
* DRC ran on 124 of 620 windows in signoff-e105a36 and on the same windows in the release run (the two marker lists are byte for byte equal); the draws with ``--seed 1`` to ``--seed 4`` were started and stopped before they reported, so the other windows are not judged yet.
* The router's own check reports 939 markers of one net alone, 21 of one trunk alone and 87 between two other nets on the final database (``runs/router-markers.rst``), which signoff's routing check does not count; none lies between a trunk and another net.
* SRAM timing rests on the fakeram macros' typical-only view, so every timing figure is an estimate.
* The hand-off trial times the models only with ideal clocks and the SDC's drivers and loads, in OpenSTA.
* No CI rehearsal of e105a36 was run.
