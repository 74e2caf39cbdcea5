Clock gating of the tclk registers
##################################

Release 1.2 has no clock gate, so every ``tclk`` register with a load enable is built as a flip-flop with a feedback mux, and all 12,478 flip-flops are clocked in every cycle.
On release 1.2's power table at TT (run signoff-e105a36) the flip-flops draw 18.840 mW and the clock tree 15.593 mW, 34.4 of the 53.6 mW that are not macros.
This record measures what gating can save, sets the release 1.3 power target from it, and follows the runs that build the gated block.

Measurement on release 1.2 (run gating-3ea9858)
===============================================

``make gating-table GATING_SIGNOFF=<release 1.2 signoff folder>`` at 3ea9858 (release 1.2's RTL) does the following.

- ``scripts/gating_regs.tcl`` elaborates the RTL flat in Yosys, maps the memories to flip-flops and finds each flip-flop's load enable and synchronous clear as synthesis does (``opt_dff``).
  It finds 12,517 register bits, 12,478 after synthesis merges equal registers.
  Of the 12,415 ``tclk`` bits, 11,283 have a load enable (471 distinct enables) and 1,132 load in every cycle.
- ``scripts/gating_duty.py instrument`` adds one counter per distinct enable to that netlist.
  The enable of a register with a synchronous clear is the enable or the clear, because the clear must reach it in every cycle in which it is asserted.
  The bench's workload run (``+test=workload``, 86,115 cycles, BENCH PASS, 0.8 frames per cycle each way) prints each count.
- ``scripts/gating_clock_nets.tcl`` lists each flip-flop of release 1.2's routed block with its clock net, and each leaf net with its buffer and sink count.
- ``scripts/gating_duty.py table`` joins both with release 1.2's power table (``power/instances.tsv`` of signoff-e105a36) by register name.
  Every named flip-flop matches one RTL bit, and the 7 flip-flops that synthesis left unnamed are listed apart.

The saving of a gated flip-flop is its clock-only power and its share of the leaf, times the share of cycles in which its gate is closed.

.. list-table:: Figures of the saving model, TT
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Clock-only flip-flop power
     - 1.254 uW
     - median internal power of the 2,489 flip-flops whose output never switches on the workload
   * - Leaf share per flip-flop
     - 0.76 uW on average
     - each leaf buffer's power (internal and its net's switching) divided by its sinks. The 1,442 leaf buffers draw 10.454 mW
   * - Gate, closed
     - 1.216 uW
     - ``scripts/gating_gate_power.tcl``: ICGx1 internal power 0.376 uW with its enable low, plus one sink's share of the leaf that feeds it (0.84 uW, 10.454 mW over 12,478 sinks)
   * - Gate, open
     - 0.674 uW more
     - ICGx1 internal power 1.047 uW with its enable high, less 0.376 uW

.. list-table:: Register groups of ``tclk``, release 1.2, workload at TT, largest saving first (excerpt of ``build/gating/table.tsv``)
   :header-rows: 1

   * - Group
     - Flops
     - Enables
     - Duty
     - Flop mW
     - Leaf mW
     - Net saving mW
   * - ``g_link[n].u_link_tx.slot_data``
     - 2,048
     - 8
     - 0.098
     - 2.561
     - 1.563
     - 3.716
   * - ``u_merge.queue_data``
     - 1,280
     - 5
     - 0.157
     - 1.806
     - 0.930
     - 2.130
   * - ``u_barrier`` scoreboard cells (inbound)
     - 1,024
     - 128
     - 0.011
     - 1.293
     - 0.825
     - 1.930
   * - ``u_barrier`` scoreboard cells (outbound)
     - 1,024
     - 128
     - 0.008
     - 1.285
     - 0.759
     - 1.871
   * - ``u_merge.read_data``
     - 1,024
     - 4
     - 0.196
     - 1.437
     - 0.786
     - 1.659
   * - ``g_link[n].rw_data`` (reorder write data)
     - 1,024
     - 16
     - 0.196
     - 1.390
     - 0.782
     - 1.639
   * - ``u_merge.band_data``
     - 512
     - 2
     - 0.392
     - 0.822
     - 0.392
     - 0.625
   * - ``u_barrier`` free rows and steps, ``free_seq``
     - 192
     - 12
     - 0.005
     - 0.235
     - 0.148
     - 0.373
   * - ``u_merge.queue_tag``
     - 100
     - 5
     - 0.157
     - 0.133
     - 0.073
     - 0.160
   * - ``g_link[n].u_link_tx`` slot step and target, trailer
     - 192
     - 20
     - 0.098 to 0.196
     - 0.237
     - 0.158
     - 0.320
   * - retention write and read data (``rd_data``, ``write_data_q``)
     - 512
     - 2
     - 0.785
     - 1.137
     - 0.375
     - 0.215
   * - ``u_tagger.head_q``, ``skid_q``
     - 536
     - 2
     - 0.806
     - 1.097
     - 0.388
     - 0.202
   * - 68 smaller groups with an enable
     - 1,795
     - 176
     - 0.000 to 1.000
     - 3.214
     - 1.455
     - 1.562
   * - 110 groups that load in every cycle
     - 1,215
     - 0
     -
     - 2.185
     - 0.882
     -
   * - Total
     - 12,478
     - 508
     -
     - 18.840
     - 9.517
     - 16.402

Gating every enabled group at its measured duty saves 17.067 mW gross, less 0.664 mW in the gates, so 16.402 mW net at TT on the workload (the enables column counts a shared enable once in each group that uses it).
That is more than the 5 mW below which gating would not be pursued, so the work goes on.

The review of the plan (design review cases 28 and 38) found that this charged one ICGx1 per enable and its clock pin as one flip-flop's.
The flow instead builds copies of at most 16 flip-flops, sized to ICGx4_ASAP7_75t_L, whose clock pin is 2.27 fF against a flip-flop's 0.46 fF.
Run gating-757b7d8 repeats the table with that gate (``make gating-table``, defaults ``GATING_GATE_UW = 2.03``, ``GATING_OPEN_UW = 1.44``, ``GATING_SINKS = 16``):

.. list-table:: Gate model, TT
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Gate internal power
     - 0.376 uW closed, 1.818 uW open
     - ``scripts/gating_gate_power.tcl`` with ICGx4_ASAP7_75t_L
   * - Leaf share of the gate's clock pin
     - 1.65 uW
     - the mean leaf share of 0.76 uW less a flip-flop pin's 0.23 uW (0.46 fF at 0.7 V and 1 GHz), plus the gate pin's 1.11 uW (2.27 fF)
   * - Gates
     - 951
     - one for every 16 flip-flops of an enable, rounded up, over every enabled group

With these, gating every enabled group saves 17.067 mW gross, less 2.232 mW in 951 gates, so 14.835 mW net at TT.
The model leaves out the feedback muxes that the gates replace, the buffers that the tree builder adds to balance gated and free branches, and any change in the upper tree.

Targets of release 1.3
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Derivation
   * - Power at TT on the workload
     - at most 142.43 mW
     - release 1.2's 149.85 mW less the larger of 5 mW and half of the 14.835 mW derived with the flow's gates
   * - Placed cells
     - at most 81,424
     - fewer than release 1.2's 81,425
   * - Hold-fix cells
     - at most 3,800
     - as for release 1.2

Review, RTL and bench
=====================

The plan was reviewed before the RTL (design review cases 28 to 43).
Its main findings were that a gate clocking 272 flip-flops through a tree of its own leads them by about 210 ps, which costs the enable about 100 ps at SS, and that balancing such trees delays every free branch by as much.
The plan then put the gates at the leaf level, split by the flow, and bounded the enable delay.

The RTL holds 367 gates over 9,232 flip-flops (``doc/units.rst``, Clock gates).
On the gated RTL at b07308e the locked testbench first passed 10 of 11 runs: ``test=reset_tclk`` runs traffic with ``test_mode`` high and ``scan_en`` low, which opened every gate while ``SE`` followed ``test_mode`` (design review case 44).
With ``SE`` on ``scan_en`` every run passes.

.. list-table:: Function checks on the gated RTL (run so-func, ``signoff run --only lock,design,bench,mutants,coverage`` at b07308e's RTL)
   :header-rows: 1

   * - Check
     - Release 1.2 (signoff-e105a36)
     - Gated RTL
   * - bench
     - 15 of 15 items
     - 15 of 15 items, 0.8 frames per cycle each way, acknowledgment loop 4 cycles, replay 8 cycles
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 96.7% and 95%
     - 90% and 95% (bars 85% and 70%)
   * - ``make xsim``
     - 2,272 samples, 0 failures
     - 2,272 samples, 0 failures

The surviving mutants of the gated RTL are listed here, since the testbench is locked:

- survivor 3: the clock inverted at the ``CLK`` pin of the gate of one inbound scoreboard cell (``u_barrier.g_in_row_cells[22].g_in_cell[3]``), new with the gates. The cell then counts on the falling edge, half a cycle early, and no bench output differs.
- survivor 10: bit 7 of the difference in ``step_at_or_after`` stuck at 0 in the logic of ``g_link[0].u_link_tx.head_held``, new in this sample of mutants.
- survivor 7: ``rst`` stuck at 0 in ``rd_grant`` of ``g_link[0].u_reorder``, as in release 1.2.
- survivor 105 (control): ``send_update`` stuck at 1 in the enable of ``u_last_closed_gate`` of link 1. The register then loads its unchanged field in every cycle. Release 1.2 had the same kind of survivor on ``send_acks``.

Clock-tree trials
=================

The first trials ran on a netlist in which Yosys's ``clockgate`` pass gated release 1.2's RTL (80 gates over 8,416 flip-flops, a scratch copy of the flow at e33f4e3), before the gated RTL existed.
Each took release 1.2's placement flow to 3_place and then a variant of the tree.
Arrivals are late rising-edge arrivals at SS with placement parasitics, read by one scratch script from the saved 4_cts database, so they compare the variants with each other and with release 1.2 read the same way, not with sign-off.

.. list-table:: tclk arrival at the flip-flop and macro clock pins after the tree, SS, placement parasitics
   :header-rows: 1

   * - Trial
     - Tree
     - Arrival spread
     - Hold buffers after the tree
   * - release 1.2 (signoff-e105a36's 4_cts)
     - no gates
     - 415 to 486 ps (71 ps)
     -
   * - cg1
     - one gate per enable, up to 276 flip-flops, the tree builder's trees below the gates and its latency balancing (41 delay buffers)
     - 238.0 ps by ``scripts/check_clocks.tcl`` (172.7 at TT, 135.9 at FF)
     - 5,302
   * - cg5
     - copies of at most 16, the tree builder's trees below them (550 trees of 3 buffers)
     - 425 to 532 ps (107 ps)
     - 701
   * - cg4
     - copies of at most 16, tree of the clock ports only, gates clustered as macros (10 within 30 um), a BUFx4 before each leaf's free flip-flops
     - 345 to 508 ps (163 ps), gated flip-flops alone 345 to 477 ps
     -
   * - cg6
     - as cg4, but one stand-in flip-flop at each gate while the tree is built
     - 444 to 542 ps (98 ps)
     - 2,443
   * - cg7
     - five stand-ins a gate, a BUFx8 before more than 10 free flip-flops
     - 441 to 561 ps (120 ps), the latest behind copies whose flip-flops spread over up to 69 um
     - 2,437
   * - cg8
     - as cg7, with copies within 20 um (807 gates)
     - 435 to 540 ps (105 ps), gated flip-flops 445 to 506 ps from the 1st to the 99th percentile, the latest at macro pins on balancing stages
     - 2,414

The tree builder treats a gate's clock pin as a macro sink.
It builds a separate tree for the gates, clustered coarsely (cg4), and, unless told to build only the ports' trees, another tree below each gate (cg1, cg5).
With stand-in flip-flops it clusters and balances the gates as leaf sinks, and a buffer before each leaf's free flip-flops gives them the gate's stage.
Five stand-ins load a leaf as a gate's 2.27 fF clock pin does.
After cg8 each macro got a BUFx8 of its own on the nearest leaf (304d898), since a macro pin on a balancing stage made that stage the latest.

The gated RTL
-------------

Run cg-304d898 (``make signoff NUM_CORES=14`` at 304d898, stopped after the tree) built the gated RTL to placement: synthesis 61,341 cells (release 1.2: 76,259), 367 gates split into 1,004 copies over 9,212 flip-flops, 12,471 flip-flops in 16 chains, utilization 52.38% at placement.
The floorplan check passed in mode ``func`` (15 of 15) and, once it held the gates' ``SE`` at 0, in mode ``shift`` too, and ``signoff run --early`` on that placement passed its 5 checks.
With five stand-ins a gate the tree spread from 434 to 686 ps at SS: one branch at level 7 sat 160 to 185 um from its six leaf buffers, and 59 leaf buffers lay more than 50 um from their branch, so 475 sinks arrived after 520 ps.

Trial cg9 built the tree on that placement to every flip-flop as if there were no gates, the gates' flip-flops hung on the clock directly, and then put each gate on the leaf that held most of its flip-flops (887 of the 1,004 had flip-flops on more than one leaf).
Its arrivals spread from 438 to 535 ps (gated flip-flops 449 to 513 ps from the 1st to the 99th percentile, free ones 444 to 521 ps, macros 466 to 517 ps), with medians of 469 and 465 ps for gated and free flip-flops, and 2,323 hold buffers after the tree.
The skew check of the flow's own parasitic estimate (``scripts/check_clocks.tcl`` on each saved 4_cts database) reads these trees closer to sign-off than the scratch script does:

.. list-table:: tclk skew after the tree, ``scripts/check_clocks.tcl``, placement parasitics
   :header-rows: 1

   * - Tree
     - SS
     - TT
     - FF
   * - release 1.2 (signoff-e105a36's 4_cts), routed to 58.1, 45.9 and 39.3 ps
     - 54.2 ps
     -
     -
   * - cg1, a gate per enable with trees below
     - 238.0 ps
     - 172.7 ps
     - 135.9 ps
   * - cg8, five stand-ins a gate
     - 84.3 ps
     -
     -
   * - cg-304d898, five stand-ins a gate, the gated RTL
     - 123.1 ps
     - 105.2 ps
     - 94.2 ps
   * - cg9, the tree to every flip-flop, gates by vote
     - 53.8 ps
     - 42.7 ps
     - 37.2 ps

That tree is the flow's from a3ce5e6 on, and its latency at SS is about 30 ps longer than release 1.2's (latest sink 456.5 against 426.4 ps).

First gated run toward routing (cg-a3ce5e6, cg-89bbdc4)
=======================================================

Run cg-a3ce5e6 (``make signoff NUM_CORES=14`` at a3ce5e6 from an empty build folder) stopped in the global route with ``the clock route has no guides for clknet_leaf_64_tclk``: the gates had taken every flip-flop of that leaf to other leaves, so its buffer drove nothing and its net had no pins to route.
89bbdc4 removes such buffers (30 of them), and run cg-89bbdc4 resumed the same build folder at the tree.

.. list-table:: Run cg-89bbdc4 by stage (SS, 14 threads)
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis (cg-a3ce5e6)
     - 61,341 cells, 367 gates, 12,471 flip-flops
   * - placement (cg-a3ce5e6)
     - 1,004 gates after the split, 16 chains of at most 825 flip-flops (the floorplan check and ``signoff run --early`` passed on cg-304d898's placement and in CI rehearsal ci-2190435)
   * - clock tree
     - 1,004 gates on their leaves, 30 empty leaf buffers removed, 643 balancing buffers, 18 macro buffers, 2,321 hold buffers; setup +11.9 ps, hold -1.2 ps; skew 53.8, 42.7 and 37.2 ps at SS, TT and FF (placement parasitics)
   * - ``make scan-sim`` on the tree's netlist
     - 16 chains, 0 mismatches, through gated and free flip-flops
   * - global route
     - 0 overflow, 94 more hold buffers, setup +10.9 ps, hold 0.0 ps; 69,251 placed cells, 2,415 hold-fix cells, utilization 53.73%, SLVT 16.7%
   * - clock route and trunks
     - 1,529 trunk nets (release 1.2: 181), because every leaf net now drives gates and balancing buffers, which are tree cells; the trunks alone routed in 42:54 (release 1.2: 19:12) and ended with 154 markers (release 1.2: 0), nearly all at branch and leaf nets' pins on M2 to M4 against the fence that keeps trunks to their pin windows; the first repair round routed 127 of them again

The trunk route's last report (``reports/5_2_trunk_route_drc.rpt``, 148 markers: 51 shorts on M2, 39 spacing and 26 shorts on M4, 16 shorts on M3) lies next to a BUFx8 for 124 markers, a BUFx4 for 56 and a gate for 21 (a scratch script listed the cells within 0.3 um of each marker).
The BUFx8 cells are the leaf buffers: in release 1.2 only their inputs sat on a trunk, while now their outputs drive trunks too, so both pins of one small cell need a via stack to M5 within their 0.32 um windows, and the windows of two pins so close are cut back against each other.
Leaf buffers with their input and output farther apart, or room around them, are the next thing to try.

