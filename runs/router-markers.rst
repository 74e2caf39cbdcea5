The router's own markers against the kit's DRC deck
####################################################

The detailed router's own check of the whole block (``drt`` check, as ``eco/clear.sh`` runs it, every net a normal net) reports markers that the sign-off routing check does not count.
``scripts/router_markers.py REPORT TRUNKS DRC_DIR`` groups them by the nets that they touch (one trunk alone, one other net alone, two other nets, a trunk and another net), rule and layer, and, given the drc folder of a sign-off run of the same block, counts those that lie in the windows that the deck drew and names the deck's rules that marked within 30 nm of each.
A marker in a drawn window with no deck marker near it is one that the kit's deck does not flag; one with a deck marker near it is listed with that rule.
The script is a measurement, not a check; it exits 1 on an unparsed line of the deck's marker list (seen with a four-field line) and on a drc folder without windows (seen on a missing folder).

Release 1.1
===========

Router check ``7_4_clear_2_check`` of the release build (run signoff-1fe3053, the last check of ``eco/clear.sh`` on the database that became the ECO's ``6_final.odb``), against the same run's drc folder (124 of the die's 620 windows drawn, 41,857 deck markers, all in the 16 rules that stock blocks break too).
The trunk list is the clock-layer check's (181 trunk nets).

1,078 markers: 971 of one other net alone, 21 of one trunk alone, 86 between two other nets, none between a trunk and another net.
490 of them lie in drawn windows:

.. list-table::
   :header-rows: 1

   * - Group, rule, layer
     - Markers
     - In drawn windows
     - Deck markers within 30 nm
   * - one net alone, Lef58EolKeepOut, M2 / M3 / M4 / M5
     - 453 / 184 / 57 / 15
     - 210 / 77 / 27 / 9
     - none / none / V5.M6.AUX.2 at 6 / V5.M6.AUX.2 at 9
   * - one net alone, Lef58SpacingEndOfLine, M2 / M3 / M4 / M5
     - 21 / 22 / 14 / 3
     - 12 / 11 / 5 / 3
     - none / none / none / V5.M6.AUX.2 at 3
   * - one net alone, Metal Spacing, M1 / M2 / M3 / M4 / M5
     - 8 / 116 / 49 / 4 / 3
     - 2 / 51 / 20 / 0 / 3
     - none / none / none / - / V5.M6.AUX.2 at 3
   * - one net alone, Min Width, M2 / M3
     - 3 / 18
     - 2 / 8
     - none / V5.M6.AUX.2 at 1
   * - one net alone, Corner Spacing, M2
     - 1
     - 0
     - \-
   * - one trunk alone, Lef58EolKeepOut and Lef58SpacingEndOfLine, M3 to M5; Metal Spacing M5
     - 21
     - 11
     - V5.M6.AUX.2 at 8, none at 3
   * - two nets, Corner Spacing, M2 / M3 / M4
     - 24 / 39 / 5
     - 10 / 17 / 4
     - none / none / M4.S.5 at 1
   * - two nets, Lef58EolKeepOut, M2 / M3
     - 2 / 16
     - 1 / 7
     - none / V5.M6.AUX.2 at 1

Reading:

* No marker in a drawn window has a deck marker of a rule that stock blocks don't break near it. The deck marked near 39 of the 490, always in a rule that stock blocks break everywhere (V5.M6.AUX.2 at 38, M4.S.5 at 1), and those deck markers lie there whether or not the router marked: the same rules mark 5,600 and 1,029 times over the 124 windows.
* The markers of one net alone (90% of all) lie between shapes of that net, which the GDS merges into one polygon; the deck's spacing rules (M2.S.1 to M2.S.6 and the like, 18 to 31 nm and 20 nm corner to corner) found none of them. The end-of-line keep-out and end-of-line spacing rules are the technology LEF's router rules; the deck has no end-of-line rule.
* The two-net corner-spacing markers (8 x 18 nm boxes on M2, 2 to 14 nm on M3) lie below the deck's 20 nm corner-to-corner rule by the box's diagonal, yet the deck's rule, which excludes pairs with a long parallel edge, marked none of the 31 in drawn windows.
* So none of the 1,078 is a marker that the kit's deck flags where it was drawn; 588 lie outside the drawn windows and were not judged by the deck. No marker was fixed, since none is real by the deck.

Nets with the most markers: one net alone ``_056383_`` 10, ``clknet_leaf_517_tclk`` 8, ``_010233_`` 8; one trunk alone ``clknet_5_5_0_tclk`` 5, ``clknet_7_66__leaf_tclk`` 5; two nets ``net9879``, ``net16491``, ``net475`` 2 each.
The full list is in the check's report (``build/eco/reports/7_4_clear_2_check.rpt``), which is not committed.

Release 1.2
===========

Router check ``5_4_eco_2_check`` of run signoff-e105a36 (the last check of ``eco/clear.sh``, on ``5_4_eco_1``, the database that became ``5_4_eco.odb`` and ``6_final.odb``), against the same run's drc folder (124 of the die's 620 windows drawn, 42,123 deck markers, all in the 15 rules that stock blocks break too), with the clock-layer check's 181 trunk nets.

1,047 markers: 939 of one other net alone, 21 of one trunk alone, 87 between two other nets, none between a trunk and another net; the same kinds as in release 1.1, on the same layers.
433 of them lie in drawn windows, and the deck marked within 30 nm of 23 of those, always in a rule that stock blocks break everywhere (V5.M6.AUX.2 at 13, M4.S.5 at 9, V1.S.4 at 1).
By group in the drawn windows: one net alone 384 of 939 (end-of-line keep-out 276, end-of-line spacing 27, metal spacing 72, min width 9), one trunk alone 11 of 21, two nets 38 of 87 (corner spacing 31 on M2 to M4, end-of-line keep-out 7).
So none of the 1,047 is a marker that the kit's deck flags where it was drawn, and none was fixed; 614 lie outside the drawn windows.

Nets with the most markers: one net alone ``net8274`` 12, ``_056383_`` 10, ``clknet_leaf_517_tclk`` 8, ``_000000_`` 8, ``net7991`` 8; one trunk alone ``clknet_5_5_0_tclk`` 5, ``clknet_7_66__leaf_tclk`` 5, ``clknet_7_21__leaf_tclk`` 4; two nets ``_024576_``, ``_060981_``, ``net10746`` 2 each.
The trunk-alone markers fall on the same trunk nets, with the same counts, as in release 1.1.

Release 1.2.1, with the draws of ``--seed 1`` to ``--seed 4``
==============================================================

``signoff run signoff/etu.toml --only drc --seed N -j 3 --out DIR``, N = 1 to 4, ran on release 1.2.1's block (the final GDS and database of run rel-ac7ee24, in its build folder), at the lowest priority beside the flow of run full-cc7c4fc, in 2,375 to 2,497 s each (runs drc-seed1 to drc-seed4 of that block).
Each ended ``PASS drc 3 of 3 items passed`` and ``SIGNOFF PARTIAL``, on 124 windows of 10 um, with 39,829, 40,858, 39,260 and 41,333 markers in the 15 rules that stock blocks break too (run release-ac7ee24's draw without a seed: 42,024).
The five draws together hold 308 distinct windows of the die's 620, a window known by the centre of its vias' extent on the 10 um grid; no draw held a window without a via, so the windows over a macro alone are not among them.
So the deck has judged 308 of the 620 windows of release 1.2.1's block and found no marker beyond the stock rules in any; the other 312 are not judged.

Router check ``5_4_eco_2_check`` of run rel-ac7ee24 (the last check of ``eco/clear.sh``, after the keep-out route, on the database that became ``6_final.odb``), against the drc folders of release-ac7ee24 and the four draws together, with the clock-layer check's 181 trunk nets:
``$PYTHON_EXE scripts/router_markers.py REPORT TRUNKS DRC_DIR0 DRC_DIR1 DRC_DIR2 DRC_DIR3 DRC_DIR4``.

1,120 markers: 993 of one other net alone, 47 of one trunk alone, 80 between two other nets, none between a trunk and another net.
1,005 of them lie in drawn windows (748 in release-ac7ee24's and seed 1's alone): one net alone 884 of 993, one trunk alone 42 of 47, two nets 79 of 80.
The deck marked within 30 nm of 94 of those, always in a rule that stock blocks break everywhere (V5.M6.AUX.2 at 77, M4.S.5 at 9, M1.S.2 at 4, V1.S.4 at 4, M5.S.5 at 1; a marker may have more than one), and 911 have no deck marker near them.
By rule, the kinds of release 1.1 and 1.2 (end-of-line keep-out and end-of-line spacing on M2 to M5, metal spacing and min width of one net's own shapes, corner spacing and end-of-line keep-out between two nets), with corner spacing between two nets on M5 (2) and min width on M4 and M6 (3) besides.
So none of the 1,120 is a marker that the kit's deck flags where it was drawn, and none was fixed; 115 lie outside the drawn windows.

Nets with the most markers: one net alone ``_000696_`` 12, ``_058868_`` 10, ``_052781_`` 9; one trunk alone ``clknet_7_18__leaf_tclk`` 9, ``clknet_7_36__leaf_tclk`` 8, ``clknet_7_66__leaf_tclk`` 5; two nets ``net8190`` 3, four others 2 each.
The one-trunk markers rose from 21 in release 1.2 to 47; why was not traced.

Earlier draws
=============

On release 1.2's block the same four draws ran at the lowest priority beside its release run and were stopped after about 18 of their 124 windows each, before any reported; every run without a seed drew 124 windows, nearly all at the same places (116 of release 1.2's 124 lie where release 1.1's did, to the nearest 10 um, by the extent of their vias).
