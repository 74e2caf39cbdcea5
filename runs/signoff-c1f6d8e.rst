Sign-off run signoff-c1f6d8e
############################

The run is ``make signoff SIGNOFF_ARGS=--record`` at commit c1f6d8e, with eight threads.
It took the build folder as it stood: the stages up to the detailed route were those of run route-9c9a570, whose inputs are unchanged at c1f6d8e (the stage keys hash their content), and the first routed ECO (run eco-c1f6d8e, ``runs/trunks.rst``) had been run by hand in the same folder with the scripts of c1f6d8e.
``make signoff`` then built the last routed ECO, fill, GDS and the hand-off views, ran ``signoff run signoff/etu.toml -j 8 --record --out build/signoff/etu``, and ran the own checks.
So every stage of the block was built by the scripts of c1f6d8e, but not from an empty build folder.
The last ECO, final stage, GDS and views took 80 minutes and the sign-off run 42, in modes ``func`` and ``shift`` at SS, TT and FF.

The verdict was SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, structure, equiv, rtl, crossings, gatesim, goals
     - pass; 15 of 15 bench items, every line and branch covered, the two known mutants survive; rtl rests 126 of 39,991 compare points on 20,000 random cycles
   * - placement, macros, grid, parasitics, corners, routing, lvs, drc, power, ir
     - pass; DRC on 124 of the die's 620 windows with 41,569 markers in 16 rules that stock blocks break too left unjudged, 151.0 mW on the workload at TT, static drop 1.44% on VDD and 1.16% on VSS
   * - clocks, sdc, constrained, exceptions
     - pass; port skew of ``tclk`` 21.3, 19.0 and 18.1 ps at SS, TT and FF against 50, worst clock slew 47.2 ps at TT against 60
   * - slack
     - pass; setup +3.7 ps at SS, hold +25.8, +14.0 and +8.0 ps at SS, TT and FF
   * - electrical
     - pass; worst slew 296.4 ps at SS against 320, worst load 21.1 fF at FF against 23.0, every port buffered

Lines from the report::

    setup/func/SS 0.003665 ns (at least 0), g_link[0].u_link_tx.phase[0]$_SDFFE_PP0P_/QN to g_link[0].u_link_tx.crc_acc[23]$_DFFE_PP_/D
    hold/func/FF 0.007954 ns (at least 0), u_merge.band_data[1][238]$_DFFE_PP_/QN to u_merge.read_data[3][253]$_DFFE_PP_/SI
    slew/func/SS 0 pins over; worst _111258_/C 0.2964 ns (at most 0.32)
    drop/VDD 1.4373 % (at most 2), 10.1 mV at clkbuf_leaf_1431_tclk (57.78, 47.79)
    SIGNOFF PASS etu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is the one that limited the earlier blocks.
It launches from ``g_link[0].u_link_tx.phase[0]`` at 367.3 ps through the leaf buffer ``clkbuf_leaf_720``, crosses the phase select's fan-out (``_084075_`` and two buffers, 192 ps) and an OA21 that drives 37 fF, and ends in the CRC tree at ``crc_acc[23]``, whose clock arrives at 309.3 ps.
The two flops hang on opposite halves of the tree below its root (``clkbuf_1_1_0`` against ``clkbuf_1_0_0``), so 58 ps of launch-late skew stand against 10.5 ps of common-path pessimism, and 30 ps of setup uncertainty come on top.
The routed ECOs resize and swap cells on this path, and the buffering they try on the phase register's net fails (RSZ-0075), so the path's margin is set by that skew and the phase select's fan-out.

Own checks of ``make signoff`` on the same block:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout``
     - fail on clock layers; utilization 55.92%, SLVT 11.3% of 86,931 cells, tclk skew 60.2, 47.7 and 40.8 ps at SS, TT and FF, padding on 19,449 cells, zero shapes on 748 reserved M7 tracks, clock-pin slew not limited by the SDC (worst 65.8 ps at SS)
   * - ``make scan-sim``
     - pass, 16 chains flushed, 15 of 826 or fewer flops on ``tclk`` and one of 102 on ``pclk``
   * - ``make xsim``
     - pass, 2,272 samples of 16 control outputs

The clock-layer check finds 327.1 um of trunk wire off M5 and M6 farther than 0.32 um from a pin, on 181 trunk nets, against 312.0 um after the detailed route of route-9c9a570 (the ECOs' reroutes add the rest).
``make signoff`` therefore exits with an error, and the block is not signed off while that own check fails.
