Power recovery at the hold fix
##############################

This record measures release 1.1's block before any change, derives the targets of the next release from it, and keeps every trial of the hold repair with its figures.

Release 1.1's block, measured
=============================

Every figure in this section is read from the block that run signoff-1fe3053 built at 1fe3053 (``build/eco/6_final.odb``, the sign-off block of release 1.1) and from that run's sign-off output.

Cells
-----

``scripts/count_cells.tcl`` with ``ETU_COUNT_DB`` on that block (run measure-1fe3053):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - placed cells (taps, fill, decap and macros excluded)
     - 86,931
   * - hold-fix buffers, all of them ``BUFx2_ASAP7_75t_R``
     - 7,647
   * - of which on paths into macro inputs
     - 5,211
   * - of which on paths that reach only scan inputs
     - 769
   * - of which on paths to other flop inputs
     - 1,667
   * - clock buffers and dummy loads of the tree
     - 1,622 and 1,212

The specification's cell table gives 7,641 (5,211, 764 and 1,666) from an earlier routed block (run eco-1e6c93d); release 1.1's block has 7,647.
By stage in release 1.1's build: 7,353 at the repair after the clock tree (2,828 endpoints below its 10 ps margin on placement estimates), 247 after global route, 16 and 31 in the two routed ECOs.

Power at TT
-----------

``scripts/power_classes.py`` on the power table of run signoff-1fe3053 (the signoff command's power check at TT with the workload activity of its gate-level simulation; 297,864 pins, none without activity):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - macros, Liberty
     - 18
     - 48.599
     - 0.301
     - 2.320
     - 51.220
   * - macros, fixed power of the configuration (3.0 or 1.5 mW a macro)
     - 
     - 
     - 
     - 
     - 45.000
   * - clock tree
     - 2,834
     - 9.358
     - 6.391
     - 0.006
     - 15.755
   * - hold-fix buffers
     - 7,647
     - 0.814
     - 0.725
     - 0.001
     - 1.539
   * - flops
     - 12,478
     - 16.935
     - 1.844
     - 0.032
     - 18.811
   * - other logic
     - 63,972
     - 6.957
     - 11.570
     - 0.128
     - 18.655
   * - total
     - 
     - 
     - 
     - 
     - 150.980

A hold-fix buffer's row holds its own internal power and the switching power of the net that it drives; the net that feeds it is counted at its driver.

Hold slack by endpoint class
----------------------------

``scripts/hold_classes.tcl`` at each corner, one corner a session (runs measure-1fe3053): with the routed parasitics (``build/eco/6_final.spef``), with placement estimates, and with placement estimates after every hold-fix buffer is taken out and its loads joined to its input net.
The constraints are ``constraints/etu_func.sdc`` with ``scan_en`` and ``test_mode`` freed, as the flow's hold repair sees the block, so scan shift paths count too.
Endpoints: 1,812 macro inputs, 12,478 scan inputs, 12,472 other flop inputs and 600 output ports with a hold check.
The output ports never fail (worst +39.5 ps at FF without the buffers), and the ``SE`` pins have no hold check there.

.. list-table:: Worst hold slack (ps) with the buffers, routed parasitics
   :header-rows: 1

   * - Class
     - SS
     - TT
     - FF
   * - macro inputs
     - +69.5
     - +32.0
     - +7.3
   * - scan inputs
     - +25.6
     - +14.7
     - +6.9
   * - other flop inputs
     - +29.2
     - +17.9
     - +9.5

.. list-table:: Without the hold-fix buffers, placement estimates: endpoints below 0, their total negative slack (ps) and the worst slack (ps)
   :header-rows: 1

   * - Class
     - SS
     - TT
     - FF
   * - macro inputs
     - 231, -1,320.3, -22.9
     - 1,126, -13,991.4, -36.6
     - 1,394, -31,193.7, -45.0
   * - scan inputs
     - 6, -78.7, -39.6
     - 11, -59.1, -30.0
     - 74, -228.7, -28.2
   * - other flop inputs
     - 430, -10,772.7, -64.1
     - 465, -9,105.3, -47.7
     - 525, -9,860.6, -41.0

With the buffers in, the placement estimate reads within 2.5 ps of the routed parasitics at every class and corner (SS +67.6, +25.4, +30.8; TT +31.9, +15.8, +19.2; FF +8.6, +9.4, +9.9), so the estimate is close enough to size the need.

What the reports say about each cause
-------------------------------------

* The don't-use pattern: ``flow/settings.tcl`` bars ``*xp*_ASAP7*``, so the kit's ``HB1xp67`` to ``HB4xp67`` were never offered, and every one of the 7,647 buffers is ``BUFx2_ASAP7_75t_R`` (confirmed).
* The margins: the repair after the clock tree fixed 2,828 endpoints to +10 ps on placement estimates. Without any buffer, 1,993 endpoints fail at FF on the final placement's estimates (667 at SS), against the 2,828 that the 10 ps margin took in, and trial hbB below repairs 2,006 endpoints after the tree with no margin (confirmed). The estimates also moved the other way between stages (hold WNS +9.0 ps after the tree's repair, -13.1 ps at global route), so the margin did not cover the error either.
* The macros: every fakeram view asks 50 ps of hold at every corner (its Liberty, ``hold_rising`` 0.050 ns in all four table entries), and the macro clock pins hang on leaf nets like the registers. The macro inputs hold the largest share of the need: 1,394 endpoints and -31.2 ns at FF (confirmed). The clock plan was not changed (see the trials).
* The scan-only buffers: only 74 scan inputs fail without the buffers at FF (-228.7 ps in all, worst -28.2 ps), so chain order across clock leaves accounts for few of the 769; most were bought by the margin on endpoints between 0 and +10 ps (refuted as the main cause).

Targets derived
---------------

* Hold-fix cells: at most 3,800, half of release 1.1's 7,647 rounded down, with hold met at SS, TT and FF.
* Power at TT on the workload: below 151.0 mW by at least half of the hold-fix buffers' 1.539 mW, so 150.21 mW or less.
* Placed cells: fewer than 86,931.
* Every other figure as in release 1.1, setup at SS aimed at +3.2 ps or more.

Trials of the hold repair
=========================

Each trial copies the flow scripts of the working tree, starts from release 1.1's placement (``3_place.odb`` of the working build, byte for byte the release run's) and runs the clock tree stage and the global route stage, five threads each, three side by side.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold repair
     - Endpoints repaired after the tree
     - Buffers after the tree
     - Setup WNS after the tree (ps)
     - Buffers added at global route
     - Setup and hold WNS after global route (ps)
   * - release 1.1 (build of signoff-1fe3053)
     - ``BUFx2`` only, margins 10 and 10 ps
     - 2,828
     - 7,353
     - +7.4
     - 247
     - -31.5, +9.8
   * - hbA
     - hold buffers allowed, margins 10 and 10 ps
     - 2,828
     - 2,926
     - +11.0
     - 203
     - +4.4, +8.8
   * - hbB
     - hold buffers allowed, margins 0 and 0 ps
     - 2,006
     - 1,980
     - +11.0
     - 89
     - +8.6, 0.0
   * - hbD
     - hold buffers allowed, none after the tree, 10 ps at global route
     - 0
     - 0
     - +11.0
     - stopped in the repair (2,921 endpoints)
     - not reached

After global route hbA holds 3,122 ``HB4xp67_ASAP7_75t_R`` and 7 ``BUFx2_ASAP7_75t_R`` by the name that the repair gives (hold*), hbB 2,069 in all.
The repair takes ``HB4xp67_ASAP7_75t_R`` in every trial: the resizer offers only the least leaky threshold flavour for hold and picks the buffer with the most delay for its area.
hbB's settings are committed (d4f6fae), with the margin derivations in ``flow/closure.tcl``; its clock tree database is byte for byte the one that the committed scripts build (MD5 f9fe2ad6...).

The trunks routed by the flow
=============================

From the repaired clock tree on, the flow routes the trunks before any other net and holds them in every later route (commit 1e39dd2), so that the block needs no clock-layer ECO after the flow.
Stage ``5_2_trunks`` computes the pin access points with every net a normal net (``flow/pin_access.tcl``), routes the 181 trunks alone with M2 to M4 fenced but for a window at each of their 1,881 pins (``eco/trunk_route.py``), and routes again, a session a round, each trunk left with a marker or with wire past the reach (``eco/trunk_repair.sh``).
Stage ``5_2_route`` routes every other net with the trunk shapes held as obstructions (``eco/neighbour_route.sh``), and so do the routes of both ECOs; the last ECO ends with the router's check of the whole block and a route, with the keep-out, of every net that it finds too close to a trunk (``eco/clear.sh``).

Run trunks-7a06a8f (the scripts of 7a06a8f, with ``flow/pin_access.tcl`` as committed in 1e39dd2, on the global route of trial hbB, 15 threads):

* pin access: 1:32; every connected pin of a standard cell has an access point; the 3,698 macro pins have none in the database, as on release 1.1's routed block (3,662 pins without one there);
* the trunks alone: 26 minutes, 21.6 GB seen during its second pass; 226 markers after the first pass (its last count is in the lost log);
* trunk rounds: round 1 routed 4 trunks again, round 2 two of them with windows 24 nm inside the reach, round 3 found none left; 4 minutes;
* ``scripts/check_layout.tcl`` on ``5_2_trunks.odb``: 0.0 um of trunk wire off M5 and M6 past the reach on the 181 trunks; the check fails there only because the 1,443 leaf nets have no wire yet.

In that run the first route and the first round both wrote ``5_2_trunks_1``, so the first route's log was lost after its summary lines had been read; 1e39dd2 names the first route ``5_2_trunk_route``.

Candidate block: run hold-1e39dd2
=================================

``make signoff NUM_CORES=15 SIGNOFF_ARGS=--record`` in a worktree of 1e39dd2, with synthesis, floorplan and placement byte for byte release 1.1's (copied from the working build folder with their keys), the clock tree rebuilt by the committed scripts (byte for byte hbB's, MD5 f9fe2ad6...), the global route taken from trial hbB and ``5_2_trunks`` from run trunks-7a06a8f, each with the key that its committed inputs give.
The run stopped twice and went on from the stage that stopped, after a commit each:

* ``5_3_eco``: the held route aborted in the router's guide processing (signal 6 in ``GuideProcessor::coverPins``), because the ECO's new cells had no access points in the database and the held route reads them from there; e2155c8 adds a pin access session for each ECO's database (``flow/pin_access.tcl``), and the stage was built again from its extraction.
* ``5_4_eco``: the last ECO's slew pass divided by zero on a net whose only miss was at its driver's own pin (``net14063``); 388ab13 leaves such a net to ``repair_design``, and the stage was built again from its extraction.

Stages and figures (fifteen threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it gave
   * - ``5_2_route``: every other net, the trunks held
     - 52 minutes (router 50:46, peak 33.0 GB)
     - 22,395 markers after the first pass, 0 at the end; the trunk wires unchanged
   * - ``5_3_eco``: extraction, repair, pin access, held route
     - 56 minutes, of which 19 in two attempts that stopped with DRT-1231 on scan-enable pins (``g_link[3].u_link_tx.slot_data[0][24]``, ``g_link[0].u_link_tx.nak_pending_seq[0]``), now listed in ``flow/5_3_eco.unroute``
     - routed timing before the repair: setup -0.3 ps, hold -13.1 ps; 127 hold buffers for 123 endpoints; the third attempt's route 1,553, 131, 110, 7, 0 markers in 26:32 (peak 33.5 GB)
   * - ``5_4_eco``: extraction, repair, pin access, held route
     - 36 minutes
     - routed timing before the repair: setup +1.6 ps, hold +2.0 ps, so no hold repair; 1 slew buffer, 22 nets touched; route 187, 1, 1, 0 markers in 27:47 (peak 33.7 GB)
   * - ``5_4_eco``: router's check and keep-out route (``eco/clear.sh``)
     - round 1: check 4:36, route of 77 nets 31:24 (router 30:30, peak 38.5 GB); round 2: check 5:23, route of 1 net 34:00 (router 32:43); round 3: check 4:38
     - check of ``5_4_held``: 1,313 markers, 149 between a trunk and another net (M4 and M5 corner spacing and end-of-line rules, 3 on M2), 20 of one trunk alone, 92 between two other nets, 1,052 of one other net alone; round 1 unrouted the 77 other nets of those markers and routed them with 257 trunk shapes grown by the keep-out (1,143, 339, 322, 41, 3, 3, 0 markers), after which the check of ``5_4_eco_1`` found 1 marker between a trunk and another net (1,163 in all: 1,049, 20, 1, 93); round 2 routed that net (``net7351``) with 3 trunk shapes grown (9 markers after the first pass, 0 after the second), and the check of ``5_4_eco_2`` found none between a trunk and another net (1,162 in all: 1,049 of one other net alone, 20 of one trunk alone, 93 between two other nets), so the stage saved ``5_4_eco.odb``, and ``6_final.odb`` followed at 14:32

Timing of ``5_4_held.odb`` (before the keep-out route, which moves 77 signal nets and no cell), by ``scripts/hold_classes.tcl`` on its extraction (``flow/extract_stage.tcl``), one corner a session, with ``constraints/etu_func.sdc`` and ``scan_en`` and ``test_mode`` freed (run hold-1e39dd2-sta):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst hold at macro inputs, scan inputs, other flop inputs (ps)
   * - SS
     - +6.6
     - +11.4
     - +46.9, +11.4, +21.9
   * - TT
     - +133.2
     - +6.8
     - +21.1, +6.8, +10.3
   * - FF
     - +195.5
     - +2.0
     - +2.0, +2.0, +5.0

Cells of ``5_4_held.odb`` (``scripts/count_cells.tcl``; the keep-out route changes no cell): 81,993 placed cells against 86,931, and 2,196 hold-fix buffers against 7,647 (1,490 on paths into macro inputs, 177 reaching only scan inputs, 529 to other flop inputs), all ``HB4xp67_ASAP7_75t_R`` but one ``BUFx2_ASAP7_75t_R`` that a repair resized.
``scripts/check_layout.tcl`` on the final database ``6_final.odb`` (run hold-1e39dd2-layout, four threads, beside the run's GDS stream)::

    PASS utilization 55.40% (cells and taps 12271 um2, macros 19008 um2, core 56465 um2, fill and decap 18222 um2 left out)
    PASS slvt_share 11.9% (9773 SLVT of 81993 cells)
    PASS clock_layers 181 trunk and 1443 leaf nets, 0.0 um of trunk wire off M5 and M6
    PASS padding 19449 padded cells, 1 site each side
    PASS reserved_tracks 748 tracks every 0.256 um from 0.016 um, 25051 M7 shapes
    5 passed, 0 failed

The run went on to the hand-off views and ``make check-layout`` on the same database, which passed (``layout checks passed``): the same five layout checks, and ``tclk`` skew over 12,394 sinks of 58.9 ps at SS, 46.6 at TT and 39.9 at FF against 80 ps (release 1.1: 60.3, 47.8, 40.8); the earliest sink at each corner is the clock pin of ``g_link[2].u_reorder.u_tags.u_macro``.
The session ended while the signoff command, ``make scan-sim`` and ``make xsim`` ran, so the candidate's sign-off verdict, DRC, scan-sim and xsim are not measured.
By then the signoff command had passed every check that it had finished (its log, ``build/signoff/etu.log`` of that build): size, placement, structure, design, bench, grid, equiv, coverage, parasitics, electrical, crossings, corners, slack (36 of 36), macros, gatesim, lvs, mutants, power (4 of 4), ir (2 of 2) and routing (6 of 6); drc, clocks, sdc, constrained, exceptions, rtl, goals and record had not reported, and the run wrote no ``report.json``.
Its power table (``power/instances.tsv``, written by the power check before the stop) read by class with ``scripts/power_classes.py``'s classes, adding the configuration's 45.000 mW fixed for the 18 macros as in release 1.1, since the stopped run has no power figure of its own:

.. list-table::
   :header-rows: 1

   * - Class (mW at TT)
     - Release 1.1 (signoff-1fe3053)
     - Candidate (hold-1e39dd2)
   * - macros, Liberty / fixed
     - 51.220 / 45.000
     - 51.217 / 45.000
   * - clock tree (2,834 cells)
     - 15.755
     - 15.702
   * - hold-fix buffers
     - 1.539 (7,647)
     - 0.278 (2,196)
   * - flops (12,478)
     - 18.811
     - 18.835
   * - other logic
     - 18.655
     - 19.057 (64,485 cells), of which the 537 port buffers of the first ECO 0.197
   * - total
     - 150.980
     - 150.089, against the 150.21 target

A second sign-off of the same database in the same build (``--out build/signoff/etu-cand1``) was stopped by hand after eight minutes, before any check past equiv had reported, to free the memory for a detailed route; it decided nothing.

The first ECO's port-buffer pass put 537 port buffers on the link and fabric inputs (release 1.1: 3), because it took a hold buffer as the only load of a port for no buffer; a2c1568 counts it as the port's buffer, which is not yet built.

Release 1.2 block: run signoff-e105a36
======================================

Two changes followed the candidate, each for a cause read in its reports, and neither was tried in a run of its own before the release build:

* a2c1568: the first ECO takes a hold buffer that is the only load of an input port as that port's buffer. The release build's first ECO added 4 port buffers (``scan_in[5]``, ``[6]``, ``[7]`` and ``[15]``) where the candidate's added 537.
* e105a36: the held routes keep the trunk shapes on M4 to M7 grown by the keep-out, where the 146 of the candidate's 149 markers between a trunk and another net lay. The release build's check after the last ECO's held route found 6 such markers, all M2 end-of-line keep-out on two nets beside two trunks, and one keep-out route cleared them; its ``5_2_route`` took 52:34 with 26,785 markers after the first pass (the candidate's 52 minutes, 22,395).

``make signoff NUM_CORES=15 SIGNOFF_ARGS=--record`` at e105a36 in a fresh clone with an empty build folder (run signoff-e105a36, ``runs/release-1.2.rst``) built every stage up to ``5_2_trunks`` byte for byte as the candidate's (MD5 of ``1_synth.v``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and ``5_2_trunks.odb`` equal), and then:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-1fe3053)
     - Candidate (hold-1e39dd2)
     - Release 1.2 (signoff-e105a36)
   * - Hold-fix cells (macro inputs, scan inputs only, other flop inputs)
     - 7,647 (5,211, 769, 1,667)
     - 2,196 (1,490, 177, 529)
     - 2,157 (1,469, 160, 528)
   * - Placed cells
     - 86,931
     - 81,993
     - 81,425
   * - Power at TT (mW)
     - 150.980
     - 150.089 (power table of the stopped sign-off)
     - 149.850
   * - hold-fix / other logic / clock tree (mW)
     - 1.539 / 18.655 / 15.755
     - 0.278 / 19.057 / 15.702
     - 0.269 / 18.928 / 15.593
   * - Setup WNS at SS (ps)
     - +3.2
     - +6.6 (own STA before the keep-out route)
     - +14.1
   * - Hold WNS at SS, TT, FF (ps)
     - +25.6, +14.7, +6.9
     - +11.4, +6.8, +2.0 (own STA)
     - +11.5, +6.7, +2.0
   * - Skew within ``tclk`` at SS, TT, FF (ps)
     - 60.3, 47.8, 40.8
     - 58.9, 46.6, 39.9
     - 58.1, 45.9, 39.3
   * - ``make signoff`` from an empty build folder
     - 5:30:23
     - not run from empty
     - 4:57:35

Every target derived above is met: 2,157 hold-fix cells (at most 3,800), hold met at every corner, 149.85 mW at TT (at most 150.21), 81,425 placed cells (fewer than 86,931), setup at SS +14.1 ps (aim: at least +3.2), and 4:57:35 from an empty build folder (within 5 hours).
The worst setup path at SS is still ``g_link[0].u_link_tx.phase[0]`` to ``crc_acc[14]`` (release 1.1: to ``crc_acc[23]``), 10.9 ps better; the clock plan is unchanged, so no change was aimed at that path, and the gain comes from the routing and repair around it, which was not analysed further.
The hold slack at FF is the 2 ps margin of the routed ECOs and nothing more; release 1.1's 10 ps margins had left +6.9 ps.
