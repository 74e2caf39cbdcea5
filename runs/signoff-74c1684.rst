Sign-off run signoff-74c1684
############################

The run is ``signoff run signoff/etu.toml -j 8 --record`` at commit 74c1684, on the block of run eco-1e6c93d, whose ``make signoff`` built the block, the hand-off views and the own checks.
That target's own sign-off run had started with the pending list of signoff-7bd1615, whose hold and slew rows the last ECO had emptied, so it was stopped after slack and electrical had passed with only those rows failing, and this run was started with the list rewritten.
It ran in modes ``func`` and ``shift`` at SS, TT and FF and took 45 minutes.

The verdict was SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, structure, equiv, rtl, crossings, gatesim, goals
     - pass; 11 bench runs, 100% of lines and branches, 29 of 30 and 19 of 20 mutants caught; rtl rests 126 of 39,991 compare points on 20,000 random cycles
   * - placement, macros, grid, parasitics, corners, routing, lvs, drc, power, ir
     - pass; DRC on 124 of the die's 620 windows with 41,325 markers in 16 rules that stock blocks break too left unjudged, 151.0 mW on the workload at TT, static drop 1.45% on VDD and 1.17% on VSS
   * - clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - pass; setup +8.3 ps at SS, hold +26.4, +14.3 and +7.8 ps at SS, TT and FF
   * - electrical
     - pass; worst slew 298.3 ps at SS against 320, every port buffered

Lines from the report::

    setup/func/SS 0.008326 ns (at least 0), g_link[0].u_link_tx.phase[0]$_SDFFE_PP0P_/QN to g_link[0].u_link_tx.crc_acc[13]$_DFFE_PP_/D
    hold/func/FF 0.007828 ns (at least 0), scan_in[2] to g_link[3].rw_data[246]$_DFFE_PP_/SI
    slew/func/SS 0 pins over; worst _111258_/C 0.2983 ns (at most 0.32)
    SIGNOFF PASS etu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks of ``make signoff`` on the same block:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout``
     - fail on clock layers; utilization 55.92%, SLVT 11.3% of 86,925 cells, tclk skew 59.8, 47.4 and 40.5 ps at SS, TT and FF, padding on 19,449 cells, zero shapes on 748 reserved M7 tracks, clock-pin slew not limited by the SDC (worst 65.6 ps at SS)
   * - ``make scan-sim``
     - pass, 16 chains of at most 826 flops flushed
   * - ``make xsim``
     - pass, 2,272 samples of 16 control outputs

The clock-layer check finds 315.6 um of trunk wire off M5 and M6 farther than 1 um from a pin.
So the signoff command passes, but the block is not signed off while that own check fails.
