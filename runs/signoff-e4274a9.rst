Sign-off run signoff-e4274a9
############################

The run is ``signoff run signoff/etu.toml -j 8 --record`` on the detailed route of run route-e4274a9 with fill added and streamed, which is the block before its routed ECO.
Its figures are in ``runs/signoff.csv``: 151.0 mW of power on the workload, 792,865 um of signal wire and 12,163 um2 of cells.
Every check ran in modes ``func`` and ``shift`` at SS, TT and FF, and its verdict was SIGNOFF FAIL: 26 checks passed, and slack and electrical failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, structure, equiv, rtl, crossings, gatesim, goals
     - pass; 11 bench runs, 100% of lines and branches, 29 of 30 and 19 of 20 mutants caught, every run on both netlists from three random starts and from all ones
   * - placement, macros, grid, parasitics, corners, routing, lvs, drc, power, ir
     - pass; no router marker, no open or short, DRC on 124 of the die's 620 windows with 41,250 markers in 16 rules that stock blocks break too left unjudged, LVS without devices and with the fakeram macros as black boxes, static drop 1.45% on VDD and 1.17% on VSS
   * - clocks, sdc, constrained, exceptions
     - pass
   * - antenna, rebuilt, frozen, levels, faults, record
     - not applicable (the kit has no antenna rules, no view is committed, nothing is frozen, the block has one level, no fault is listed, and this run wrote the first record)
   * - slack
     - fail, 29 of 36 items
   * - electrical
     - fail, 6 of 13 items

Lines from the report::

    fail setup/func/SS: -0.034976 ns (at least 0), g_link[0].u_link_tx.phase[0]$_SDFFE_PP0P_/QN to g_link[0].u_link_tx.crc_acc[4]$_DFFE_PP_/D; 12 of 26770 endpoints miss, by 0.1533 ns in all
    fail hold/func/FF: -0.007231 ns (at least 0), scan_in[7] to cdc_rdata[22]$_SDFFCE_PN0P_/SI; 2 of 26762 endpoints miss, by 0.01134 ns in all
    fail slew/func/SS: 43 pins over; worst _081925_/C 0.3712 ns (at most 0.32), _082234_/C 0.3608 ns (at most 0.32)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[15], scan_in[5], scan_in[6]

The setup miss is the flow's own reading to 0.1 ps.
Its launch flop sits on a leaf buffer about 30 ps later than the capture flop's, and the routed ECO resizes its fan-out buffers.
The hold misses are scan inputs whose first flop lies next to the port, where the tree arrives early.
The slew misses are long routed nets that the placement estimate had under the limit, and the routed ECO buffers 15 of them.
The scan ports lack buffers because the chains are stitched after ``buffer_ports``, which the flow has to run again after stitching.

Own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout``
     - fail on clock layers; utilization 55.91%, SLVT 11.2% of 86,844 cells, tclk skew 59.8, 47.4 and 40.5 ps at SS, TT and FF, padding on 19,449 cells, zero shapes on 748 reserved M7 tracks, clock-pin slew not limited by the SDC (worst 65.7 ps at SS)
   * - ``make scan-sim``
     - pass, 16 chains flushed
   * - ``make xsim``
     - pass, 2,272 samples of 16 control outputs

Clock-layer report, first lines of ``clock_layers.txt`` (um by layer)::

    net                       clock kind     M3      M4      M5      M6
    clknet_0_tclk             tclk  trunk    0.52    0.23   46.83   13.82
    clknet_2_0_1_tclk         tclk  trunk    0.17    0.35   30.19   40.13
    clknet_7_0__leaf_tclk     tclk  trunk    1.60   25.95   21.98    0.00
    clknet_leaf_0_tclk        tclk  leaf     3.15    0.00    0.00    0.00

The ``clknet_7_*__leaf`` nets drive the leaf buffers, and the global router takes them as leaf nets and routes them on the signal layers, so the route stage must hold them to M5 and M6 as well.
The misses were listed in ``signoff/pending`` after the run, and ``signoff run --only slack,electrical`` on the same database then reported both checks as open, with every failing item under a row.

Each own check failed once on its bad input, on copies of this database: ``make check-layout-bad`` (utilization 60.00%, SLVT 37.0%, 498.1 um of trunk wire off M5 and M6, a padding neighbour, a shape on a reserved track, 880.9 ps of skew, a clock-path slew limit and a missing database), ``make scan-sim-bad`` (chain 7 cut) and ``make xsim-bad`` (``apb_pslverr`` unknown in 422 samples).
