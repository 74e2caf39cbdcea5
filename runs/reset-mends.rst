Reset mends, runs rel-3caa29d, release-9641ebe and handoff-9641ebe
#####################################################################

Two reset faults at the ports were found in release 1.2's RTL after its release (design review cases 45 and 46).
An APB access whose setup phase was sampled at the first ``pclk`` edge that sees ``presetn`` high completed with ``apb_pslverr``, and ``fab_tx_ready``, ``fab_rx_valid``, every ``linkN_tx_valid`` and ``apb_pready`` still offered a transfer for one cycle after the internal reset had taken hold.
Both come from the two-flop reset synchronizers, which assert the internal reset at the first edge that sees the pin low and release it at the second edge that sees it high, while the logic decided about port transfers as if the pin and the internal reset changed together.

Fix
===

Commit 3caa29d masks each handshake output at the top with the second synchronizer stage (``hold``, low in test mode), and took release 1.2's RTL, flow and sign-off configuration back from the gated work (which stays at 131098b).
Its fix of the first fault read the synchronizer's first stage in the APB slave, which the signoff command's crossing check refuses (below).
Commit 21e1bfc marks instead an access phase that is under way at two edges of the internal reset or more (``reset_access_q``), from synchronized signals alone.

The bench run ``test=reset_edges`` (commits 754b49b and 9641ebe) tests both faults: setup phases sampled at the first ``pclk`` edge after ``presetn`` to ``pclk`` and ``tclk`` registers, read and write, with at most three cycles of access phase for a ``pclk`` register, then 12 ``tclk`` resets and 15 ``presetn`` resets with traffic running, each handshake output held low from the second edge after the pin falls through the first edge that sees it high again.
Each output must have been high at the first edge in some reset, so the run cannot pass without the case: ``fab_tx_ready`` was high there in 12 of 12 resets, ``fab_rx_valid`` in 10 of 12, each link's valid in 12 of 12, and ``apb_pready`` in 3 of 15.

.. list-table:: ``make sim`` with ``test=reset_edges``
   :header-rows: 1

   * - RTL
     - Result
   * - release 1.2 (1f4edc9)
     - fails with 29 check failures, for example ``CHECK FAIL: read of ID in the first cycle after presetn completed with apb_pslverr`` and ``CHECK FAIL: tclk reset 1, E2 after tclk_rst_n fell: fab_tx_ready fab_rx_valid link0_tx_valid link1_tx_valid link2_tx_valid link3_tx_valid high``
   * - 9641ebe and 21e1bfc
     - 12 of 12 runs pass, 6.0 s of runs

How it was run
==============

* Run so-func at 9641ebe: ``signoff run signoff/etu.toml -j 4 --only lock,design,bench,mutants,coverage``. The first try at 754b49b failed ``design/bench/runs`` with 13 runs against at most 12, so the two new runs became one.
* Run rel-3caa29d: ``make gds NUM_CORES=15`` in a fresh clone of 3caa29d beside the locked limits, with ``build/`` linked to an empty folder under /var/cache.
* Run release-9641ebe: ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--release`` in the same clone after ``git checkout 9641ebe``. The flow inputs of the two commits are the same, so it rebuilt nothing and ran the hand-off views, the signoff command with the release bars and the own checks on rel-3caa29d's block.
* Run handoff-9641ebe: ``make handoff-trial NUM_CORES=4`` on those views, beside the signoff command.
* Run cross-21e1bfc: ``signoff run --only crossings,structure`` on a database linked from the synthesis of 21e1bfc, with no layout and no scan.
* Run ci-9641ebe: ``bash .ci/run`` in a fresh clone of 9641ebe with an empty HOME, at the lowest priority beside rel-3caa29d.

Stage times of rel-3caa29d
==========================

Fifteen threads, from the stage databases' times; the run started at 16:40:04.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes and seconds
   * - synthesis and floorplan
     - 4:29
   * - placement, scan stitching
     - 17:29
   * - clock tree and its hold repair
     - 3:15
   * - clock route, global route and repair
     - 6:15
   * - ``5_2_trunks``: pin access 1:16, the 181 trunks alone 26:28, eight trunk rounds 20:16 (12, 3, then 2 trunks; 2 left)
     - 48:00
   * - ``5_2_route``
     - 52:14
   * - ``5_3_eco``: extraction and repair (5 port buffers, 69 hold buffers, 24 slew buffers), pin access, held route in one attempt with the five listed pins
     - 30:18
   * - ``5_4_eco``: held route 24:46, router's check (3 markers between a trunk and another net), one keep-out route, check (none)
     - 62:42
   * - final database and GDS
     - 0:51
   * - ``make gds`` in all
     - 3:45:38

``make signoff`` at 9641ebe then took 26:17 (views, signoff command and own checks side by side), and the hand-off trial 6:03.

Verdicts
========

Lines from the reports (signoff command and own checks of release-9641ebe, trial of handoff-9641ebe)::

    FAIL  crossings    8 of 9 items passed, 343 s
            fail reset/tclk_rst_n: presetn to u_pclk_reset.stage1_q: stage 1 of 2 (u_pclk_reset.stage1_q) must feed one flip-flop of its own clock and nothing else, and feeds u_pclk_reset.stage2_q, u_regs.aborted_q
    FAIL  clocks       14 of 16 items passed, 1434 s
            fail slew/func/TT: 76.901 ps (at most 60), cdc_addr[0]$_DFFE_PP_/CLK; 9 of 12478 pins over
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL etu (not signed off): 27 passed; failed: crossings, clocks; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL clock_layers: 2 problems 181 trunk and 1445 leaf nets, 0.3 um of trunk wire off M5 and M6
      trunk clknet_7_126__leaf_tclk: M4 wire at (137.553, 278.832) is over 0.32 um from its pins
    scan-sim: PASS
    xsim: PASS
    handoff-trial: every view read

So rel-3caa29d's block is not signed off, and release 1.2 stays the release.

* Crossings: the APB slave of 3caa29d read the first stage of the ``presetn`` synchronizer. 21e1bfc removes that. On a netlist linked from its synthesis the item ``reset/tclk_rst_n`` passes with 4 crossings (run cross-21e1bfc). Only ``unlisted/shift`` fails there, because that netlist has no scan chains, so mode ``shift`` is searched. The structure check fails there for the scan ports for the same reason.
* Clock slew: ``clknet_3_0_0_pclk``, a ``pclk`` net of the first level below the root's children, has a BUFx12 driving 10 flip-flops spread over 49 x 6 um with 87.9 um of wire, routed on M2 and M3, which gives 76.9 ps at TT against 60. The tree builder estimated it on M5. Release 1.2's tree, from a slightly different placement, read 48.0 ps at worst. The tree stage regroups such leaves since a7dab10 (``runs/release-1.2.1.rst``).
* Clock layers: trunk ``clknet_7_126__leaf_tclk`` joins the output of ``clkbuf_7_126__f_tclk`` (BUFx12) and the input of its dummy load ``clkload88`` (INVx6), which the placer put in the row directly above the buffer. The buffer's input is another trunk's pin, so three trunk pins lie within 0.5 um. The trunk rounds narrowed its windows eight times and left it with an M4 jog ending 0.33 um from the load's pin, and a spacing marker against the fence on M4. Release 1.2 had no such pair. The tree stage moves such loads off their drivers since a7dab10 (``runs/release-1.2.1.rst``).

Other figures of release-9641ebe
================================

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-3caa29d (release-9641ebe)
     - Release 1.2 (signoff-e105a36)
   * - Setup WNS at SS, TT, FF
     - +16.4, +135.8, +190.7 ps
     - +14.1, +136.3, +201.8 ps
   * - Hold WNS at SS, TT, FF
     - +10.1, +6.6, +2.0 ps
     - +11.5, +6.7, +2.0 ps
   * - Output setup slack at SS, worst
     - +46.7 ps, ``u_tclk_reset.stage2_q`` to ``fab_tx_ready`` (the new mask)
     - not read
   * - ``tclk`` port skew at SS
     - 46.4 ps against 50, at ``u_merge.read_data[3][146]``
     - 20.1 ps
   * - Power at TT on the workload
     - 150.10 mW (macros 96.22, clock 15.84)
     - 149.85 mW
   * - Static IR drop
     - 1.17% on VDD, 1.20% on VSS
     - 1.42%, 1.17%
   * - Placed cells, hold-fix cells (``scripts/count_cells.tcl``)
     - 81,825, 2,304 (1,479 macro inputs, 207 scan inputs only, 618 other flop inputs)
     - 81,425, 2,157
   * - Synthesized cells
     - 76,791
     - 76,241
   * - Utilization, SLVT share
     - 55.38%, 11.5%
     - 55.32%, 12.0%
   * - Wire length
     - 762,825 um, 883,616 vias, 0 routing violations
     - 777,593 um, 880,491 vias
   * - DRC
     - 0 markers on 124 of 620 windows, 42,586 unjudged in 17 stock rules
     - 0 markers, 42,123 unjudged
   * - Record against release 1.2's rows
     - 20 of 20 within 2%
     -

``fab_tx_ready`` now leaves the block through the mask's AND gate, 46.7 ps inside its 500 ps output budget at SS.
The ``tclk`` port skew of 46.4 ps is within the 50 ps bar, but much closer to it than release 1.2's 20.1 ps; it was not analysed.
The hand-off trial read every view, and every model read the routed netlist's worst slack in each port group, corner and mode.
The pictures ``runs/etu-route-rel-3caa29d.png`` and ``runs/etu-trunks-rel-3caa29d.png`` show the block and its trunks.

Not done
========

* This block is not signed off. The mended RTL of 21e1bfc was laid out again, with the clock-tree steps that mend the ``pclk`` leaf slew and the trunk beside its dummy load, as release 1.2.1 (``runs/release-1.2.1.rst``).
* CI rehearsal ci-438cc6f (a fresh clone of 438cc6f, which holds 21e1bfc, with an empty HOME) passed in 22:50.
* DRC with ``--seed 1`` to ``--seed 4`` did not run.
