Clock trunks on M5 and M6
#########################

Run route-9c9a570 takes the clock-tree stage of run route-e4274a9, whose inputs have not changed since (the stage keys hash their content), through the global and detailed route of commit 9c9a570 with eight threads.
The global route stage took 9 minutes and the detailed route 111 minutes (peak about 31 GB, beside two CI rehearsals).
The routed ECOs that followed are described at the end.

Global route
============

At the old global route, 235 guides of 15 trunk nets lay off M5 and M6 beyond a via stack at a pin, most of them runs of up to 14 um on M4.
Thirteen of those nets had horizontal runs in gcell rows that an M6 strap pair fills.
The router plans each net in two dimensions over every layer's capacity, so it ran those nets along the strap rows, and its layer assignment then put the runs on M4, below the clock range, without counting an overflow.
The two port nets (``tclk`` and ``pclk``) ran on M4 because the router lets a net with a port use the port's layer throughout, and both clock pins are on M4.

The route stage now routes the trunks first, in a session of their own (``flow/clock_route.tcl``).
It keeps the 181 trunk nets, routes them on M5 and M6 alone with the gcells under every strap closed on its own layer, and takes the clock pins up to M6 for that route, adding via guides from M4 at each port's gcell.
The signal route and its repair then run as before, with the tree cells held in place so that the trunks keep their route, and the trunks take the guides of the clock route at the end of the stage.
The stage stops if a trunk guide lies off M5 and M6 other than at a pin's gcell.

.. list-table::
   :header-rows: 1

   * - Global route
     - Trunk guides off M5 and M6 beyond pin access
     - Trunk wire in the clock route
     - Setup WNS after repair (ps)
     - Hold WNS (ps)
   * - route-e4274a9
     - 235 on 15 nets
     - not routed apart
     - -34.9
     - +9.8
   * - route-9c9a570
     - 0
     - 11,136 um, 92 overflows at pins under straps
     - -31.5
     - +9.8

The check was seen to fail on the old database before it was relied on::

    clock trunks: 181 nets, 12758 guides, 235 off M5 and M6 beyond pin access
    ...
    clock trunks: 181 nets, 13463 guides, 0 off M5 and M6 beyond pin access

Detailed route
==============

The detailed route followed the trunk guides much more closely than before, but the router is free to leave a guide's layer, and it did so in three ways.
The own check (``scripts/check_layout.tcl``, run on ``5_2_route.odb``) counts every trunk shape off M5 and M6 that lies farther than 0.32 um from one of its net's pins, the reach of a via stack that the specification derives from the clock cells' pins and the kit's rules.

The check found 312.0 um of such wire in 1,620 shapes on 160 of the 181 trunk nets.
A separate reading of the same database sorted the shapes of the 179 trunks between tree cells by their distance from the nearest cell pin (it measures a wire with its end extensions, so its lengths run about 4% over the check's):

.. list-table:: Trunk shapes off M5 and M6 beyond 0.32 um of a cell pin
   :header-rows: 1

   * - Distance from the pin
     - Shapes
     - Wire (um), M2 / M3 / M4 / M7
     - What they are
   * - 0.32 to 0.5 um
     - 1,157
     - 12.4 / 60.3 / 96.7 / 0
     - via stacks that climb on M3 or cross on M4 to a free M4 or M5 track, past other nets' wires
   * - 0.5 to 1 um
     - 257
     - 10.5 / 9.8 / 53.5 / 0.2
     - the same, farther out
   * - over 1 um
     - 186
     - 7.4 / 19.3 / 51.1 / 3.7
     - short dips to M4 or hops to M7 where a trunk crosses a strap or another net, and a few runs of up to 8 um

The old block of run eco-1e6c93d, read with the same reach, had 535.7 um on the same nets, so the clock route took off the long M4 runs, but the detailed router's own pin access and detours remain.

Check of the reach
==================

With the reach cut from 1 um to 0.32 um, the bad input of the clock-layer check (``scripts/check_bad.tcl``, case ``clock_layers``) now adds a 0.5 um M4 run 0.4 um beside the output pin of a trunk driver, where the old reach would have passed it.
On a copy of the block of eco-1e6c93d the check caught it, one problem and 0.5 um more than on the block itself::

    bad: M4 run added to clknet_0_tclk at (85.54, 152.955) um
    FAIL clock_layers: 1701 problems 181 trunk and 1443 leaf nets, 536.2 um of trunk wire off M5 and M6

against ``FAIL clock_layers: 1700 problems ..., 535.7 um`` on the block, which fails the rule by itself, so no copy of a passing block was available.

Timing after the detailed route
===============================

The ECO stage reads the routed block from a SPEF of a separate extraction, at SS for setup and SS and FF for hold:

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Router markers
   * - route-e4274a9
     - -35.0
     - -153.3
     - -7.0
     - 0
   * - route-9c9a570
     - -36.1
     - -237.9
     - -7.8
     - 0

The worst setup path is the same as before: it starts at a transmitter's word-phase register (``g_link[0].u_link_tx.phase[0]``), passes three fan-out buffers of 73, 77 and 53 ps into the CRC tree, and ends at ``crc_acc[4]``.
Its launch clock arrives at 367.7 ps and its capture clock at 309.7 ps, because the two flops hang on opposite halves of the tree below the root (``clkbuf_1_1`` against ``clkbuf_1_0``), so that only the root's 10.4 ps come back as common-path pessimism, and the launch leaf buffer drives a heavy leaf (59 ps against 37).
Margin on this path is limited by that fan-out of the phase select, by the 58 ps between the two leaves, and by the 30 ps of setup uncertainty.
The routed ECO's repair resizes cells on it (from -36.1 to +6.0 ps in its own estimate), and the buffering it tries fails on the phase register's net (RSZ-0075).

Routed ECOs
===========

The first routed ECO (``flow/eco.tcl``) found the same classes of miss as on the old route and repaired them: 3 port buffers, 37 slew misses fixed by 35 buffers, 9 cells resized and 2 pins swapped for setup (-36.1 to +6.0 ps), 16 hold buffers (-14.1 to +5.0 ps), with its trunk check at 0 after the incremental global route.
The trunk guides needed no lifting, so that step is gone, and the stage stops instead if its reroute takes a trunk guide off M5 and M6.

Its detailed route did not finish, twice:

.. list-table::
   :header-rows: 1

   * - Run
     - Nets rerouted
     - Result
   * - eco-ebe1650
     - 121 touched, 67 unrouted
     - stopped with DRT-1231 in the second pass, after 50 minutes (988 markers after the first)
   * - eco-3afd014
     - 684 touched, with the nets of every cell beside a changed one
     - stopped with DRT-1231 on the same pin in the second pass, after 55 minutes (3,054 markers after the first)
   * - eco-da3b69b
     - 1,646 touched, with the other nets of every cell on a rerouted net as well
     - stopped with DRT-1231 on the same pin in the second pass, after 58 minutes (5,726 markers after the first)

All three stopped on the same pin::

    [ERROR DRT-1231] Pin g_link\[0\].u_link_tx.rd_data\[0\]$_DFFE_PP_/SE does not have access point

On the detailed route the pin belongs to ``net11195``, a scan-enable net of 50 pins, and it had one preferred access point there.
The router's pin access at the start of each ECO route finished without a warning, and the error comes when the second pass reroutes that net.
Neither wider set of unrouted nets changed it, so the cause is not the wiring of the neighbours or of the cell's own nets, and the two widenings were taken out again (commit ecf9b71).
The routed ECO of the new route is therefore open, and so are the stages after it: the flow at this commit builds no GDS, and the last complete block is still that of run eco-1e6c93d.
A session that repeats the ECO of commit ecf9b71 up to its detailed route shows that the repair leaves the flop and its nets alone: no changed cell lies within 3 um of it, and ``net11195`` (driven by ``place11196``, a BUFx5) is neither touched nor unrouted.
The router therefore rips that net up itself, in its second pass, to clear markers elsewhere on it, and then finds no access point for a pin that had one in the detailed route.
A second session read that pin on the detailed route: its net reaches the pin's M2 bar at the bar's west end, while the pin's preferred access point lies on its east M1 leg, 1 um away, and the ECO's own pin access gives that pin the same preferred point.
The router takes a pin into a worker when a wire end of its net lands on the pin inside the worker's box, and stops with DRT-1231 when none of the pin's access points lies in that box, so a wire that reaches a long pin away from its access points stops the router as soon as a worker's edge falls between them.
The pin's full list of access points could not be read from Tcl or Python, so that the wire's end on the bar is none of them is inferred from the router's source, not shown.

Fix and runs
------------

The routed ECOs now route in a session of their own (``flow/eco_route.sh`` and ``flow/eco_route.tcl``, commit c1f6d8e).
Each ECO stage saves its repaired database with the changed nets unrouted, and the route session reads it.
If the route stops with DRT-1231, the script adds the pin to ``<stage>.unroute`` and starts again, and the next session destroys the wire of that pin's net before it routes, so that the router's first pass routes the net afresh from its guides to an access point.
It allows three attempts and stops on any other error or on the same pin twice.
The pattern that takes the pin from the log was run once on the log of a stopped ECO of the previous build, where it returned ``g_link\[0\].u_link_tx.rd_data\[0\]$_DFFE_PP_/SE``.

Run eco-c1f6d8e ran the first ECO stage by hand with the scripts of c1f6d8e and started its route with that pin listed (``flow/eco_route.sh 5_3_eco --resume``), since the three stopped runs above had already shown the first attempt's outcome.
The repair was the same as before, and the route finished in 52 minutes (peak 32.0 GB) with ``net11195`` destroyed and routed again::

    eco_route: g_link\[0\].u_link_tx.rd_data\[0\]$_DFFE_PP_/SE on net11195: wire destroyed, routed again from its guides
    [INFO DRT-0199]   Number of violations = 1036.
    [INFO DRT-0199]   Number of violations = 66.
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0199]   Number of violations = 0.
    clock trunks: 181 nets, 13463 guides, 0 off M5 and M6 beyond pin access

The last ECO stage then ran inside ``make signoff`` with an empty list and needed no second attempt.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before repair (extracted)
     - Repair
     - Route
   * - 5_3_eco
     - setup -36.1 ps, TNS -237.9 ps, hold -7.8 ps
     - 3 port buffers, 35 slew buffers, 9 resized and 2 pin swaps (setup to +6.0 ps), 16 hold buffers (hold to +5.0 ps); 121 nets touched, 67 unrouted
     - 52 minutes, 1,036 markers after the first pass, 0 after the fourth
   * - 5_4_eco
     - setup -7.3 ps, TNS -11.4 ps, hold +5.1 ps
     - 2 slew buffers (nets split for 1 and 6 loads), 7 cells swapped to a faster flavour and 1 pin swap (setup to +10.2 ps), 31 hold buffers (hold to +8.0 ps); 85 nets touched, 52 unrouted
     - 55 minutes, 266 markers after the first pass, 0 after the fourth

The block then passed sign-off in run signoff-c1f6d8e (``runs/signoff-c1f6d8e.rst``), with 327.1 um of trunk wire off M5 and M6 by the own check.
So that a rebuild does not stop on that pin again, ``flow/5_3_eco.unroute`` lists it, and ``flow/eco_route.sh`` starts the stage's list from that file, so that a rebuild's first attempt starts as the route of eco-c1f6d8e started (a rebuild at this commit has not been run); the script's branches (a listed pin, a new pin, the same pin twice, another error) were run once with a stand-in for the router.

Second attempt: the trunks routed alone
=======================================

The record above put most of the wire within 0.5 um of a pin down to via stacks that climb past other nets' wires.
If that were the cause, a detailed route of the trunks before any other net would take it away, so run trunks-9c9a570 tried that on the global route of route-9c9a570 (``scripts/trunk_route_trial.tcl``, run by hand with ``ETU_BUILD`` set to a folder that holds the global route, and not part of the flow).
It marked every other signal net special for the session, so that the router left it alone, stashed and cleared those nets' guides, routed the 181 trunks with the route stage's settings, and gave the guides back.
The trunk route converged in four passes (165, 7, 3 and 0 markers) in 25 minutes at eight threads.
A first run with four threads had routed them the same way in 52 minutes and then stopped while writing its marker report to a folder that did not exist, so it saved nothing.

The own check on the result (``scripts/check_layout.tcl`` on that database, with only the trunks routed) found 354.4 um of trunk wire off M5 and M6, against 312.0 um after the full detailed route, and the shapes fall at the same distances from the pins:

.. list-table:: Trunk shapes off M5 and M6, by distance from the nearest cell pin
   :header-rows: 1

   * - Distance from the pin
     - Shapes, full route
     - Shapes, trunks alone
     - Wire on M2 / M3 / M4 (um), trunks alone
   * - 0.32 to 0.5 um
     - 1,158
     - 1,219
     - 17.2 / 62.0 / 103.4
   * - 0.5 to 1 um
     - 258
     - 241
     - 16.7 / 9.3 / 51.5
   * - over 1 um
     - 204
     - 112
     - 12.4 / 11.3 / 84.4

So the other nets are not the cause, and the full detailed route that was to follow was stopped.
Of the trunks' load pins, 501 have off-layer wire beyond 0.32 um; 380 of those lie more than 0.2 um clear of any M5 strap, so the straps are not the main cause either.
A typical case is a tree buffer's input, where the trunk's M6 wire passes over the pin, drops through M5 about 0.49 um to one side, and comes back to the pin along M4 and down M3::

    clkbuf_2_0_0_tclk/A (BUFx12, pin 0.06 x 0.216 um), offsets from the pin's corner in um:
      M4 wire (0.015 0.099)-(0.498 0.123)
      M3 wire (0.018 0.102)-(0.036 0.207)
      M5 via  (0.474 0.056)-(0.498 0.110)  from M6

The router chooses where the trunk leaves M5 and M6 near a pin, and it chooses a point up to about half a gcell (0.57 um) away with no other wire near.
The pin's gcell carries the trunk's guides on every layer from M1 to M6 across the whole gcell, so the router may come down anywhere in it.

Third attempt: guides below M5 cut to the pins
==============================================

Run trunkguides-9c9a570 repeated the trial with each trunk guide below M5 cut to the pins that it holds, grown by the 0.32 um reach (``ETU_TRUNK_GUIDE_REACH=0.32``), so that the router finds guides on M1 to M4 only around a pin.
It cut 7,462 guides, converged in four passes (166, 7, 3 and 0 markers) in 25 minutes, and the own check found 248.7 um of trunk wire off M5 and M6, against 354.4 um without the cut:

.. list-table:: Trunk shapes off M5 and M6 with the trunks routed alone
   :header-rows: 1

   * - Distance from the pin
     - Guides as routed
     - Guides below M5 cut to the pins
   * - 0.32 to 0.5 um
     - 1,219
     - 547
   * - 0.5 to 1 um
     - 241
     - 186
   * - over 1 um
     - 112
     - 103

The cut halves the stacks that reach just past 0.32 um, but the router still leaves the guides, since it treats them as a preference, and the runs of over 1 um, 81 um of them on M4, hardly change.
Most of the remaining shapes are still at the inputs of the leaf buffers (634 of the BUFx8 inputs).
The cut has not been put into the flow, because it was tried only with the trunks routed alone and leaves the check failing; the routed block of eco-c1f6d8e stays the one measured.

Fourth attempt: the trunks routed on M5 and M6 alone
=====================================================

Release 1.1 moves the trunks by a metal-only ECO on the routed block of release 1.0, so the next attempts constrain the wire itself rather than the guides.
Each was tried first with the trunks routed alone on the global route of release 1.0 (``scripts/trunk_route_trial.tcl``), as before.

Run trunkaccess-82b34d1 set the routing layers to M5 and M6 (``set_routing_layers -signal M5-M6``) with M1 as the via-access layer (``detailed_route -via_access_layer M1``), so that below M5 the router has no planar edge and only a via stack can reach a pin.
The router refuses a guide outside that range (DRT-0155) and a guide set that no longer joins a pin (DRT-0218, when the guides below M5 were only dropped), so each trunk guide off M5 and M6 was moved onto both layers (7,462 guides).
The route never got past the first pass.
In the first two minutes the router could not connect 243 pins of the leaf-level trunks, and the kernel then stopped the session at 49 GB::

    trunk route: 7462 trunk guides off M5 and M6 moved onto both; routing on M5-M6 with via access on M1
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_7_0__leaf_tclk in worker of routeBox ( 0 71820 ) ( 3990 75810 ).
    Failed to find a path between pin  and source aps:

The cause is the router's grid, not other wires, since there were none.
Below its lowest routing layer the router adds a via between two layers only where a track of the lower layer crosses a track of the upper one.
The M3 tracks lie at x = 0.009 + 0.036k um and the M5 tracks at x = 0.012 + 0.048k um, so no M3 track ever meets an M5 track, and without a planar step on M4 no path joins an M1 access point to M5.
A via stack at a pin therefore needs a short jog on M3 or M4 in any case, which the reach of 0.32 um allows.

Run trunkfence-82b34d1 kept the normal routing layers and fenced the trunks in instead.
Obstructions covered M1 to M4 over the whole die but a window around each trunk pin, the pin grown by the reach (1,881 windows, 4,195 obstructions a layer), and the route stopped at M6, so that a trunk could leave M5 and M6 only inside a window.
The first pass took 15:44 with eight threads and left 181 markers, with the trunk wire below M5 at 36, 148 and 159 um on M2, M3 and M4, all of it inside the windows, and none on M7::

    trunk route: 1881 pin windows of 0.32 um; 4195 obstructions on each of M1, M2, M3, M4
    [INFO DRT-0199]   Number of violations = 181.

The second pass ran at about a third of the first pass's speed and stood at 121 markers after 16 minutes, so the run was stopped there and saved no database.
The fence's obstructions spanned up to the die's height, and each router worker read them whole.
The ECO below therefore cuts the fence into tiles of a worker's box (seven gcells) and leaves M1, on which the router lays no wire, out of it.

The clock-layer ECO
===================

The ECO (``eco/``, run by ``make eco``) starts from release 1.0's ``6_final.odb`` and changes only wires and vias.
Its stages save a database each and are keyed by the content of their inputs, as the flow's are.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
   * - ``7_1_trunks`` (``eco/trunk_route.py``)
     - Destroys the 181 trunks' wires and routes them again from their guides, on M2 to M6, while every other net is held: marked special for the session, its wire detached, and its shapes on V4 to V6, M5 and M6 taken as obstructions. A fence of obstructions covers M2 to M4 but a window around each trunk pin, the pin grown by the 0.32 um reach and the spacing that the router keeps from the fence, and cut apart where two windows meet (see "Windows sized by the spacing table" below), so a trunk leaves M5 and M6 only within reach of one of its own pins.
   * - ``7_2_trunks`` (``eco/trunk_repair.sh``, ``eco/trunk_repair.py``)
     - Each round, in a session of its own, finds the trunks with markers or with wire beyond the reach of their own pins, as the layout check counts it, and routes them again with only their own windows open below M5. It stops when no trunk is left, or after eight rounds.
   * - ``7_3_route`` (``eco/neighbour_route.sh``, ``eco/neighbour_route.py``)
     - Unroutes every other net that a trunk shape overlaps or comes within its layer's spacing of, holds the trunks as obstructions and special nets, and routes on M2 to M7 as the flow does. A stop on a pin without access point (DRT-1231) is handled as in the flow's routed ECOs.
   * - ``6_final`` (``eco/final.tcl``)
     - Checks the placement and writes the ECO's final database and DEF, from which ``make eco-gds`` streams the GDS.

Three behaviours of the router shaped these stages, each seen in a run of this work:

* With other nets held out as special nets, the router's database update destroys their wires. A trial that held all but one trunk left one net routed in the whole block, so the held nets' wires are detached for the route and attached again after it, and each stage compares a digest of every held net's shapes before and after.
* In the same set-up the router crashed at its database update of the access points it had computed (signal 11 in ``updateDbAccessPoints``), also with no fence. With ``-no_pin_access`` it takes the access points of the database and finished, so every ECO route uses that option.
* A second ``detailed_route`` in one session kept the router's view of the first, in which the nets held then were special, and destroyed the wires of 60 trunks that the first had routed. Each round of ``7_2_trunks`` is therefore a session of its own, and every stage fails if a trunk is left without a wire.

First trunk route
-----------------

Run eco-trunks-82b34d1 ran ``7_1_trunks`` with fourteen threads from the working tree of 82b34d1.
It held 87,873 nets and 85,993 of their shapes, fenced each of M2 to M4 with 9,137 obstructions around 1,881 pin windows, and routed in 29:20 at a peak of 25.1 GB.
The markers went from 248 after the first pass to 8 after the sixth, and stayed there to the fifteenth, all on M4 against the fence::

    eco: 87873 other nets held out, 85993 of their shapes on M5, M6, V4, V5, V6 held as obstructions
    eco: 1881 pin windows on M4, 9138 fence obstructions
    [INFO DRT-0199]   Number of violations = 8.
    eco: the wires of every other net are unchanged

The layout check on this database found the trunks at 48.4, 163.0 and 188.0 um on M2, M3 and M4, against 4,498.6 um on M5 and 4,363.4 um on M6, with none on M7, and failed with 205 problems and 50.0 um of wire beyond the reach of the net's own pins.
A reading of the shapes found 198 of them past the reach of their own net's pins, the longest up to 8 um of M4 inside the windows of other trunks' pins, and with the 8 markers 80 trunks to route again.

Further trunk rounds
--------------------

The first version of ``7_2_trunks`` ran its rounds in one session.
Its third round reported 35 failing trunks and its sixth none, but the layout check on its database found 60 trunks without a routed wire, because the second and later routes had destroyed the wires of trunks routed in the first (see the behaviours above).
That database was not used, and the neighbour route that had started on it was stopped.

The second version ran a session a round and retried only trunks whose guides kept away from each other's windows.
Its first round retried 40 of the 80 trunks and left 54 failing, and it was stopped for the third version, which cuts the windows apart so that all failing trunks can go in one round.

Run trunkrepair-0720092 is that third version, ``ETU_BUILD=build/eco NUM_CORES=14 ETU_ECO_ROUNDS=2 eco/trunk_repair.sh`` by hand at commit 0720092 on the database of the first trunk route of eco-trunks-82b34d1.
Its first round routed the 80 trunks again in 25 minutes, beside a CI rehearsal, and the markers went from 147 after the first pass to 20 after the eighth.
Ten of them lie on M5 against the VDD and VSS straps and ten against the fence, nine on M4 and one on M2.
The layout check on that round's database::

    clock tclk: trunk wire in um: M2 23.1, M3 136.4, M4 173.7, M5 4498.6, M6 4387.2
    FAIL clock_layers: 44 problems 181 trunk and 1443 leaf nets, 3.4 um of trunk wire off M5 and M6

The second round stopped at once, because the script then took a marker on a supply net as a fault of the ECO::

    SystemExit: eco: markers on nets that are not trunks: ['VDD', 'VSS']

The script now takes markers between a trunk and a supply as the trunk's.
Its second round, run alone (``ETU_ECO_ROUND=2``) with that change at commit 9f3283d, routed the 17 trunks with markers or wire past the reach again and left 22 markers at the same kinds of spot, ten on M5 against the straps and twelve against the fence, while a reading of its shapes put 5 trunks past the reach of their own pins; the layout check was not run on it.
So routing again does not clear these markers, and they are the next work: a trunk's M5 via that lands beside a strap pair, and windows too small for a stack once they are cut back.
The neighbour route, the ECO's final database and everything after it have not been run.

.. list-table:: Trunk wire off M5 and M6 beyond the reach of the net's own pins
   :header-rows: 1

   * - Database
     - Wire (um)
     - Problems
     - Router markers
   * - release 1.0 (signoff-2c637af)
     - 327.1
     - not kept
     - 0
   * - first trunk route (eco-trunks-82b34d1)
     - 50.0
     - 205
     - 8
   * - first further round (trunkrepair-0720092)
     - 3.4
     - 44
     - 20

Windows sized by the spacing table
----------------------------------

A reading of the 22 markers of the second round, pin by pin, found three causes, all in the windows:

* The fence is a wide shape, and the M4 spacing table asks 72 nm between a wire and a shape wider than 25 nm, against 24 nm between narrow wires.
  The windows were the pin grown by the reach and 24 nm, so a stack stopped 48 nm short of the reach, and the M4 landings that needed the full reach (at 23.893 um for the pin of ``clknet_5_4_0_tclk`` at 24.210 um, 0.317 um away) drew spacing markers against the fence.
* A cut at the middle between a buffer's input (0.06 um wide) and its own output pin, 0.12 um away, left the input 0.07 um on that side.
  Where the input lies under an M5 strap pair, the clear M5 track on the other side was beyond the reach, so the router put the trunk's M5 between the two straps (the ten markers against VDD and VSS).
* M5 keeps the same 72 nm from a strap, which is 0.12 um wide.
  The reach's derivation in the design notes had taken 24 nm there; with 72 nm the worst case, a 0.06 um input under the middle of a pair that lies half a track off the M5 grid, is 0.257 um to the nearer clear track's landing, and 0.305 um with one more track for another net's via.
  The reach therefore stays 0.32 um, and the derivation now shows these rules.

The windows are now grown by the reach and the spacing from a wide shape (72 nm on M4, 18 nm on M2 and M3), and two windows that would overlap, or leave a fence narrower than 25 nm between them, are cut apart so that each wire stays within reach of its own pin:
a strip of fence 2 nm wide, from which wires keep the narrow spacing, lies 24 nm past the short pin's reach where one pin is at least twice as long as the other (the output beside its input, which keeps at least half its length for its own stack), else midway; reach lines a narrow gap apart take that gap as the fence.
A check of the windows of all 1,881 trunk pins (a script beside the run, not committed) found no two windows overlapping, no narrow fence closer to a pin than its reach and the narrow spacing, and every window keeping its pin.

A first trunk route with windows so grown, and cut by a strip next to the longer pin, was stopped in its seventh pass at 17 markers, shorts across the strips where an input had no room for its stack.
A second, with the strip past the short pin's reach, ran ``7_1_trunks`` in 30:37 at fourteen threads and 25.6 GB, and its markers went from 287 after the first pass to 3 after the fifteenth::

    [INFO DRT-0199]   Number of violations = 3.
    eco: the wires of every other net are unchanged

    clock tclk: trunk wire in um: M2 16.4, M3 132.3, M4 197.5, M5 4507.2, M6 4366.3
    FAIL clock_layers: 50 problems 181 trunk and 1443 leaf nets, 4.2 um of trunk wire off M5 and M6

A reading of its shapes found 47 past the reach on 15 trunks.
41 of them lay in other pins' windows, up to 8 um from their own net's pins, which is what the further rounds route again.
The other 6 lay 1 to 48 nm past the reach, which a fence under 25 nm wide between two windows allows, since the router keeps only 24 nm from it; whether those 6 lay at such fences was not read.
The windows of commit 132cc3f also cut apart every pair of windows that would leave such a fence.

Run eco-9e26f87
---------------

Run eco-9e26f87 is ``make eco-gds NUM_CORES=14`` in the working build folder at commit 9e26f87.
Its ``7_1_trunks`` is the database that ``make`` built at 132cc3f, whose inputs 9e26f87 leaves unchanged (the stage key matched): 87,873 nets held, 9,646 to 9,721 fence obstructions a layer around 1,881 windows, 289 markers after the first pass and 3 after the fifteenth, 32 minutes at fourteen threads.
The three markers are two M4 landings of ``clknet_0_tclk`` and ``clknet_7_36__leaf_tclk`` 27 and 33 nm from the fence, and a short of ``clknet_7_78__leaf_tclk`` across a strip between two of its own pins.
The layout check on that database::

    clock tclk: trunk wire in um: M2 14.9, M3 131.5, M4 198.2, M5 4508.1, M6 4367.0
    FAIL clock_layers: 48 problems 181 trunk and 1443 leaf nets, 2.7 um of trunk wire off M5 and M6

The trunk rounds then ran in sessions of their own:

.. list-table::
   :header-rows: 1

   * - Round
     - Trunks routed again
     - Markers after the round
     - Time
   * - 1
     - 13, with markers or with wire past the reach
     - 0
     - 5 minutes
   * - 2
     - 2 (``clknet_7_107__leaf_tclk``, ``clknet_7_56__leaf_tclk``), each with an M4 landing 3 nm past the reach, windows 24 nm inside the reach
     - 0
     - 2 minutes
   * - 3
     - none left; saves ``7_2_trunks.odb``
     -
     - 1 minute

In an earlier attempt at 132cc3f, without the smaller windows, rounds 2 to 4 routed the same two trunks again and left the same 3 nm each time, and the last round's ``SystemExit(0)`` made the stage fail; both are mended in 9e26f87.
The layout check on ``7_2_trunks.odb``::

    clock tclk: trunk wire in um: M2 14.1, M3 130.2, M4 196.6, M5 4508.8, M6 4365.5
    PASS clock_layers 181 trunk and 1443 leaf nets, 0.0 um of trunk wire off M5 and M6

So every trunk shape off M5 and M6 now lies within 0.32 um of one of its own pins, against 327.1 um beyond it on release 1.0's block.
The trunks' M2 to M4 wire, 341 um in all, is the via stacks and their jogs at the 1,881 pins.
The neighbour route ``7_3_route`` unrouted the 633 other nets whose shapes overlap a new trunk shape or come within its layer's spacing (by layer of the first such shape: M2 275, M3 248, M4 133, M5 26, M6 4, and vias), held the 181 trunks with 41,751 obstructions, and routed in one attempt, without DRT-1231, in 28 minutes at 37.1 GB::

    [INFO DRT-0199]   Number of violations = 4688.
    ...  247, 153, 40, 20, 20
    [INFO DRT-0199]   Number of violations = 0.
    eco: the trunk wires are unchanged
    eco: saved build/eco/7_3_route.odb

``6_final`` found the placement legal, and the GDS streamed with the same warnings as release 1.0's.
The whole of ``make eco-gds`` took 36:44 from ``7_2_trunks`` on.
``runs/etu-trunks-eco.png`` shows the ECO's trunks and ``runs/etu-trunks-1.0.png`` release 1.0's, both made by ``eco/trunk_picture.py`` from the ``6_final.odb`` of each: M5 blue, M6 red, every trunk shape on another metal as a black dot (the via stacks at the pins), macros grey.

First sign-off of the ECO's block
---------------------------------

Run signoff-eco-9e26f87 is ``make signoff NUM_CORES=14`` in the same build folder right after eco-9e26f87: the ECO's hand-off views, ``signoff run signoff/etu_eco.toml`` and the own checks on ``build/eco/6_final.odb``.
Its verdict::

    FAIL  drc          3 of 4 items passed
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (83.29, 21.64) in etu, (83.29, 21.65) in etu
    FAIL  routing      5 of 13 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for etu_eco: run once with --record, and commit it
    SIGNOFF FAIL etu_eco (not signed off): 27 passed; failed: routing, drc, record

The routing check found 36 violations, each between a trunk and a neighbour: corner spacing on M4 (7), end-of-line keep-out on M2 (3), M4 (12) and M5 (6), end-of-line spacing on M4 (4) and M5 (1), and spacing on M4 (2) and M5 (1); the two DRC markers lie at the M5 ones, between ``clknet_7_34__leaf_tclk`` and ``net19053``.
The neighbour route had ended with no marker, because it held the trunks as obstructions, and the router reads an obstruction without the end-of-line and corner rules.
A trial of ``7_3_route`` at commit cfb3777 held the trunks as the supply grid is held instead, special nets whose shapes are special wires, with their own wires detached for the route and given back after it (see "Neighbour route with the trunks as special wires" below).

Everything else passed on this block, the ``[frozen]`` table included (netlist, placement, base layers, pins and outline: 0 changes against release 1.0's database):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-2c637af)
     - ECO, signoff-eco-9e26f87
   * - setup at SS
     - +3.7 ps
     - +3.2 ps, the same path (``phase[0]`` to ``crc_acc[23]``)
   * - hold at SS, TT, FF
     - +25.8, +14.0, +8.0 ps
     - +25.6, +14.7, +6.9 ps
   * - worst slew
     - 296.4 ps
     - 295.8 ps
   * - IR drop VDD, VSS
     - 1.44%, 1.16%
     - 1.44%, 1.16%
   * - power at TT
     - 151.0 mW
     - 151.0 mW
   * - ``tclk`` skew at SS, TT, FF (own check)
     - 60.2, 47.7, 40.8 ps
     - 60.3, 47.8, 40.8 ps
   * - trunk wire off M5 and M6 past the reach (own check)
     - 327.1 um
     - 0.0 um (``PASS clock_layers``)

The other own layout checks passed as on release 1.0 (utilization 55.92%, SLVT 11.3%, padding, 748 reserved M7 tracks with no shape).

Neighbour route with the trunks as special wires
------------------------------------------------

The first start of this route (``make eco-gds NUM_CORES=14``) was killed by the kernel six minutes in, at 32.7 GB, because the sign-off run's ``make scan-sim``, whose prerequisites include the ECO's database, had found the changed stage key and started the same route beside it.
That second route went on alone at fourteen threads from the same inputs.
It held the 181 trunks as special nets with 19,647 special shapes and unrouted the same 633 neighbours; its first pass left 4,566 markers in 27 minutes and its second 258 in 15 more, against 4,688 and 247 in the route with obstructions, so it runs at about half that route's speed.
Its third pass stopped on a pin without access point::

    [ERROR DRT-1231] Pin u_merge.band_data\[1\]\[165\]$_DFFE_PP_/SI does not have access point

so ``eco/neighbour_route.sh`` listed the pin and started a second attempt with its net (``net18996``) unrouted as well.
That attempt ended with no marker after sixteen passes (4,566, 258, 158, 13, 2, ... 1, 0) and saved ``7_3_route.odb``; ``6_final`` followed, and on that block the layout check passed with 0.0 um off M5 and M6 and ``make scan-sim`` passed (16 chains, 0 mismatches).
``signoff run signoff/etu_eco.toml --only routing`` (run routing-special-cfb3777) then found 53 violations, more than before, at the same kinds of spot and in part the same spots (``clknet_7_34__leaf_tclk`` against ``net19053`` on M5 at (83.29, 21.64) again), with corner spacing on M3 (19) new::

    FAIL  routing      5 of 15 items passed, 1027 s
            fail rules/Corner_Spacing/M3: 19 ...
            fail rules/Corner_Spacing/M4: 13 ...
            fail rules/Lef58EolKeepOut/M4: 6 ...
            fail rules/Lef58EolKeepOut/M5: 6 ...

So the router does not see these rules against special wires either, and a route in which it does not see a violation leaves the neighbour there.
The neighbour route is therefore back to the trunks as obstructions (9e26f87's script), which ran at twice the speed and left fewer violations, and the special-wire hold is not kept.
The next attempt must find the violations with every net a normal net, as signoff's check does, and move only the neighbours: for example unroute the neighbours that such a check names and route them again with a keep-out around the trunk shapes that covers the end-of-line and corner distances, or a last plain route of every net, after which the layout check must pass again.

Neighbours moved clear of the trunks (run eco-e12ae29)
------------------------------------------------------

Stage ``7_4_clear`` (``eco/clear.sh``, ``eco/clear.py``, commit e12ae29) follows the neighbour route.
Its check step loads the block with every net a normal net and runs the router's own check over the whole block (``drt::check_drc``), so that every rule applies between a trunk and its neighbours; it keeps the markers whose sources are a trunk and another net.
Its route step unroutes the other net of each such marker and routes it again as the neighbour route does (trunks held as obstructions, ``-no_pin_access``, 64 passes), with each trunk shape on the marker's layer within 0.2 um of the marker held grown by a keep-out: 50 nm on M4 to M6 and 35 nm on M2 and M3, the largest distance of the end-of-line keep-out (48 nm ahead, 24 nm aside on M4 and M5) and corner spacing (40 nm) rules of the kit's technology LEF, rounded up. The router keeps its spacing from the grown shape, so the neighbour ends clear of those rules, which it does not read against an obstruction.
The stage repeats check and route, a session a step, for up to three rounds, and saves ``7_4_clear.odb`` only from a database whose check found no such marker; a route that stops on DRT-1231 runs once more with that pin's net unrouted as well.

Run eco-e12ae29 is ``make build/eco/7_4_clear.odb NUM_CORES=14`` in the working build folder on ``7_3_route.odb``, which ``make`` had first rebuilt from 9e26f87's neighbour route (same passes as in eco-9e26f87: 4,688 markers after the first pass, 0 at the end, trunk wires unchanged).
The stage took 55 minutes, with a peak of 36.4 GB:

* check of ``7_3_route`` (6 minutes with loading): 1,114 markers, of which 36 between a trunk and another net, the same 36 as signoff's routing check in run signoff-eco-9e26f87 (the same net pairs, rules and places); the others are 971 markers of one net alone that is no trunk, 21 of one trunk alone and 86 between two nets that are no trunks.
  Signoff's routing check found none of those on this block.
  The same check of release 1.0's ``6_final.odb`` (run after this one, with the check step of ``eco/clear.py`` at 7332bca, 5 minutes) reported 1,049 markers: 943 of one net alone, 25 of one trunk alone, 81 between two other nets and none between a trunk and another net, on the block on which signoff's routing check found 0 violations; so the stage acts only on markers between a trunk and another net.
* route, first attempt: 14 nets unrouted, 56 trunk shapes held grown; stopped 11 minutes in on ``[ERROR DRT-1231] Pin g_link\[0\].u_link_tx.slot_data\[0\]\[219\]$_DFFE_PP_/SE does not have access point``.
* route, second attempt, with that pin's net (``net580``) unrouted too: 15 nets, markers 262, 77, 78, 3, 3, 0 over six passes in 32 minutes; the trunk wires unchanged.
* check of that database (6 minutes): 1,078 markers, none between a trunk and another net; the other three groups unchanged at 971, 21 and 86.

The parser of the check step stops on a line it does not know: a copy of the first check's report with one line added (``comment: an unknown line``) stopped the step with ``unparsed line`` and exit 1, a missing report with ``no check report`` and exit 1, and the unchanged report gave the same 36 markers again.
A route error does not end an ``openroad -python`` session (``evalTclString`` returns), so the route step fails on the freed nets left without wire after it, as the first attempt did (``14 unrouted nets left``).

Before this run, the first rebuild of ``7_3_route`` in this build folder was killed by the kernel (``Out of memory: Killed process 32659 (openroad.bin)``, 33.2 GB resident) 4 minutes into its first pass, because a first trial of the router's check on the whole block (32.6 GB at two threads, 25 minutes) ran beside it; the rebuild was started again alone.
So the check and a detailed route must not run at the same time on this machine.

Sign-off of the ECO's block (run signoff-eco-e12ae29)
-----------------------------------------------------

Run signoff-eco-e12ae29 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in the same build folder right after eco-e12ae29 at commit e12ae29: ``6_final`` and the GDS of the ECO from ``7_4_clear.odb``, the ECO's hand-off views, ``signoff run signoff/etu_eco.toml`` and the own checks on ``build/eco/6_final.odb``.
It exited 0 after 48:50, with a peak of 11.7 GB::

    PASS  frozen       5 of 5 items passed, 465 s
    PASS  slack        36 of 36 items passed, 558 s
    PASS  routing      6 of 6 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 1538 s
    SIGNOFF PASS etu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS clock_layers 181 trunk and 1443 leaf nets, 0.0 um of trunk wire off M5 and M6
    scan-sim: PASS
    xsim: PASS

``routing`` found 0 violations, 0 shorts and 0 of 88,054 signal nets open (36 violations on the block of signoff-eco-9e26f87), and ``drc`` 0 markers on the 124 of 620 windows it ran (2 before), with 41,857 markers in the 16 rules that it does not judge (41,569 on release 1.0).
``record`` wrote the ``etu_eco`` rows of ``runs/signoff.csv``.
The own checks passed: utilization 55.92%, SLVT 11.3% of 86,931 cells, padding on 19,449 cells, no shape on the 748 reserved M7 tracks, and ``tclk`` skew 60.3, 47.8 and 40.8 ps at SS, TT and FF; ``make scan-sim`` shifted 16 chains with 0 mismatches and ``make xsim`` read 2,272 samples with 0 failures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-2c637af)
     - ECO (signoff-eco-e12ae29)
   * - setup at SS, TT, FF (func)
     - +3.7, +133.0, +195.0 ps
     - +3.2, +133.2, +194.8 ps
   * - hold at SS, TT, FF
     - +25.8, +14.0, +8.0 ps
     - +25.6, +14.7, +6.9 ps
   * - setup at SS, TT, FF (shift)
     - +127.1, +348.0, +448.1 ps
     - +127.4, +348.1, +448.3 ps
   * - worst slew, SS
     - 296.4 ps
     - 295.8 ps
   * - IR drop VDD, VSS
     - 1.44%, 1.16%
     - 1.44%, 1.16%
   * - power at TT
     - 150.98 mW
     - 150.98 mW
   * - wire length, vias
     - 791,757 um, 902,384
     - 791,898 um, 904,574
   * - routing violations, DRC markers
     - 0, 0
     - 0, 0
   * - trunk wire off M5 and M6 past the reach (own check)
     - 327.1 um
     - 0.0 um

The ECO's setup slack at SS is 0.4 ps and its hold slack at FF 1.1 ps below release 1.0's, both still met; hold at TT is 0.7 ps better.
The ``[frozen]`` table found 0 changes in netlist, placement, base layers, pins and outline against release 1.0's database, so the ECO is metal-only.
This block was built in the working build folder in steps (eco-9e26f87's trunk stages, then eco-e12ae29), not yet by one ``make signoff`` from an empty build folder.

Rebuild of ``7_4_clear`` with the known pin (run eco-7332bca)
-------------------------------------------------------------

Commit 7332bca lists the pin on which the first route attempt of eco-e12ae29 stopped in ``eco/7_4_clear_1.unroute``, from which ``eco/clear.sh`` now starts the list of round 1, as ``flow/5_3_eco.unroute`` does for the flow's first routed ECO, and allows three attempts.
Run eco-7332bca is ``make build/eco/7_4_clear.odb NUM_CORES=14`` in the same build folder with those scripts, on the same ``7_3_route.odb``.
It took 40:13 (check 5 minutes, route 30, check 5), peak 36.6 GB, against 55 minutes: the route ran in one attempt with the same 15 nets, the same passes (262, 77, 78, 3, 3, 0) and the same check results (36 markers between a trunk and another net before, none after), and saved a ``7_4_clear.odb`` byte for byte that of eco-e12ae29 (MD5 5892a35e7a9943faa9c89d2711a5a307), so the stage keys of ``6_final`` and of the block signed off in signoff-eco-e12ae29 are unchanged.

Sign-off at commit 7332bca (run signoff-eco-7332bca)
----------------------------------------------------

Run signoff-eco-7332bca is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit 7332bca in the same build folder, on the block of eco-7332bca (byte for byte that of eco-e12ae29), with the views' key removed by hand so that the views were written again beside the signoff command, as the changed ``make signoff`` now runs them.
It exited 0 after 32:40 (peak 12.8 GB), against 48:50 for the same work one part after the other in signoff-eco-e12ae29: ``SIGNOFF PASS etu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, every figure as in signoff-eco-e12ae29, and every own check passing again (``PASS clock_layers ... 0.0 um``, ``scan-sim: PASS``, ``xsim: PASS``).
The signoff command took 1,928 s of the 32:40 beside the views and own checks, against 1,969 s alone.

Release bars on the ECO's block (run release-eco-3443224)
---------------------------------------------------------

``signoff run signoff/etu_eco.toml --release --record`` is refused (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of its own``), so the record comes from a run of its own (signoff-eco-7332bca) and the release bars from another.
Run release-eco-3443224 is ``signoff run signoff/etu_eco.toml -j 10 --release`` at commit 3443224 in the working copy, with the locked limits beside it, on the block of signoff-eco-7332bca, beside the CI rehearsal ci-7332bca.
It exited 0 after 38:57 (peak 11.3 GB)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS etu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

So the release bars pass on this block and its figures equal the ``etu_eco`` rows of ``runs/signoff.csv``.
It is not the release run: that is one ``make signoff`` from a fresh clone with an empty build folder, with ``SIGNOFF_ARGS=--release``, then ``make handoff-trial`` on its views.

Release run (run signoff-1fe3053)
---------------------------------

Run signoff-1fe3053 is ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--release`` in a fresh clone of commit 1fe3053 with an empty build folder (``runs/release-1.1.rst``).
Its ECO stages took 31:40 (``7_1_trunks``), 11:34 (``7_2_trunks``, rounds of 13 and 2 trunks), 36:02 (``7_3_route``, 633 neighbours, one attempt) and 40:03 (``7_4_clear``: 36 markers between a trunk and another net, 15 nets routed again in one attempt with the listed pin, then none), and every ECO database is byte for byte the one built in steps in the working build folder (``7_4_clear.odb`` and ``6_final.odb`` MD5 5892a35e7a9943faa9c89d2711a5a307).
It ended with ``SIGNOFF PASS etu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`` and ``PASS clock_layers 181 trunk and 1443 leaf nets, 0.0 um of trunk wire off M5 and M6`` (release 1.0: 327.1 um).
