Sign-off run signoff-7bd1615
############################

The run is ``make signoff SIGNOFF_ARGS=--record`` at commit 7bd1615, on the block of run eco-caa7261 (the routed ECO, fill and GDS from ``make gds``).
The target built the hand-off views, then ran ``signoff run signoff/etu.toml -j 8 --record`` in modes ``func`` and ``shift`` at SS, TT and FF, then the own checks, and took 55 minutes.
The verdict was SIGNOFF FAIL: 26 checks passed, and slack and electrical failed.
The run read the pending list written for signoff-e4274a9, so two of its failures say only that a row had nothing left under it (setup at SS and the port buffers), and the list was then rewritten.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, structure, equiv, rtl, crossings, gatesim, goals
     - pass; 11 bench runs, 100% of lines and branches, 29 of 30 and 19 of 20 mutants caught
   * - placement, macros, grid, parasitics, corners, routing, lvs, drc, power, ir
     - pass; DRC on 124 of the die's 620 windows with 41,320 markers in 16 rules that stock blocks break too left unjudged, 151.0 mW on the workload at TT, static drop 1.45% on VDD and 1.17% on VSS
   * - clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - fail; setup met at every corner (+0.3 ps at SS), hold -3.2 ps at FF on one endpoint in both modes
   * - electrical
     - fail; 10 pins over the slew limit at SS and 4 at TT and FF; every port buffered

Lines from the report::

    fail hold/func/FF: -0.003182 ns (at least 0), u_merge.read_data[1][72]$_DFFE_PP_/QN to u_merge.read_data[1][81]$_DFFE_PP_/SI; 1 of 26762 endpoints miss, by 0.003182 ns in all
    fail slew/func/SS: 10 pins over; worst _083314_/C 0.3516 ns (at most 0.32), _078392_/A2 0.3441 ns (at most 0.32)
    figures: ... setup_slack_ns=0.000317 hold_slack_ns=-0.003182 ...

The hold miss is a scan path between neighbouring flops on two leaves.
Its capture leaf buffer ``clkbuf_leaf_769_tclk`` reads 51 ps, against 24 ps for the launch leaf, and the ECO's hold repair had been judged before the reroute.
The slew misses are on two nets: a NAND2 driving 43 um of wire to one load, and a BUFx5 driving 33 loads in two groups about 25 um apart, where the far group fails.

Own checks on the same block:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout``
     - fail on clock layers; utilization 55.92%, SLVT 11.3% of 86,897 cells, tclk skew 59.8, 47.4 and 40.5 ps at SS, TT and FF, padding on 19,449 cells, zero shapes on 748 reserved M7 tracks, clock-pin slew not limited by the SDC (worst 65.6 ps at SS)
   * - ``make scan-sim``
     - pass, 16 chains of at most 826 flops flushed
   * - ``make xsim``
     - pass, 2,272 samples of 16 control outputs

The clock-layer check found 318.8 um of trunk wire off M5 and M6 farther than 1 um from a pin, against 478.1 um before the ECO.
Of the 33 trunk nets with a ``CKINV`` dummy load, which the ECO's trunk test did not take, the worst (``clknet_7_68__leaf_tclk``) has 25.8 um on M4.
On the other trunks the remaining shapes are pin access that reaches past 1 um, such as the jogs of ``clknet_0_pclk`` near its root buffer.
