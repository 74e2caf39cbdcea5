Closure pass at depth 32
########################

Run route-e4274a9 took the RTL of commit 2196cfa through the flow of commit e4274a9 to GDS with eight threads, on the outline fixed at RTL freeze (191.376 x 306.202 um).
Later commits before the sign-off run changed only the routed ECO, which extracts the block in a session of its own (see below), and documents.
Timing is at SS for setup and at SS and FF for hold, read by the flow's own session with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Parasitics
   * - placement, ideal clocks
     - -76.1
     - -215.2
     - 11.2
     - placement estimate
   * - clock tree built, before repair
     - -109.5
     - -542.8
     - -63.9
     - placement estimate
   * - after repair of the tree stage (7,353 hold buffers)
     - 7.4
     - 0.0
     - 9.0
     - placement estimate
   * - global route, before repair
     - -102.3
     - -5,613.2
     - -13.1
     - global route
   * - global route, after repair (247 hold buffers)
     - -34.9
     - -119.5
     - 9.8
     - global route
   * - detailed route, before the ECO
     - -35.0
     - -153.3
     - -7.0
     - extracted
   * - routed ECO, as repair reports it (9 resized cells, 13 hold buffers)
     - 6.2
     - 0.0
     - 6.0
     - extracted, estimates on the touched nets

The global route had no overflow (22.2% of the M1 to M7 tracks used), and detailed routing ended with no violation after four optimization passes.

Most hold buffers serve the fakeram inputs, whose hold time is about 50 ps at every corner, and the scan inputs of neighbouring flops on different clock leaves.
The worst setup path after routing runs from a transmitter's word-phase register through its fan-out buffers into the CRC tree, and its launch leaf buffer is about 30 ps later than the capture leaf.

The first ECO session extracted the block in memory and then routed the touched nets.
Extraction drops the router's patches from the wires in memory, so the router then found over 1.2 million markers and the run was stopped.
The ECO now reads a SPEF written by a separate extraction session.
The second attempt, with the separate extraction, repeated the same repair and left 369 markers after the first pass of its reroute.
It was then killed for lack of memory, while the sign-off run and the own checks ran beside it, so the block has no 6_final database with the ECO yet.
The whole sign-off run therefore used the detailed route with fill, and ``signoff/pending`` lists what it missed.

Routed ECO, run eco-caa7261
===========================

Run eco-caa7261 ran ``make gds`` at commit caa7261 alone on the machine, from the detailed route of route-e4274a9, so only the ECO, fill and streaming stages ran (65 minutes with eight threads).
Three changes came before it.
The flow's extraction now gives the cuts the platform's resistances, as the sign-off extraction does, so that the flow reads the same slack (-35.0 ps setup and -7.0 ps hold before the repair, as sign-off read).
Inputs that the stitching left driving logic directly (``scan_in[5]``, ``scan_in[6]`` and ``scan_in[15]``) get a port buffer.
Trunk guides that the global router takes below M5 for more than one gcell are moved to M6 or M5, with via guides up to them at both ends, and the nets are routed again.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - port buffers
     - 3
   * - repair_design, slew margin 10%
     - 37 slew misses, 35 buffers
   * - repair_timing, setup margin 5 ps
     - 9 cells resized, 2 pin swaps, -35.0 to +6.2 ps
   * - repair_timing, hold margin 5 ps
     - 15 hold buffers, -13.6 to +5.5 ps
   * - trunk guides
     - 102 guides lifted on 11 nets, 231.4 um
   * - detailed route of 113 touched nets
     - 890 markers after the first pass, 0 after the last, 54 minutes, peak 35.2 GB

Lines from the ECO's log::

    eco: 3 port buffers
    [INFO RSZ-0038] Inserted 35 buffers in 37 nets.
    [INFO RSZ-0032] Inserted 15 hold buffers.
    eco: 113 nets touched, 60 unrouted, 0 cells removed
    eco: 102 trunk guides below M5 lifted on 11 nets, 231.4 um beyond their end gcells
    [INFO DRT-0199]   Number of violations = 0.

The sign-off run on this block (``runs/signoff-7bd1615.rst``) met setup at SS by 0.3 ps, so the flow's reading of +6.2 ps lost about 6 ps in the reroute.
One scan-input hold path at FF misses by 3.2 ps, and two nets still break the slew limit.
repair_design reports both nets but changes neither, because it judges its own fix with estimated parasitics, which put these routed nets under the limit.
The trunk test of the ECO counts only buffers and ``INV`` cells as tree loads, so the 33 nets whose dummy load is a ``CKINV`` cell kept their M4 runs, and the clock-layer check still finds 318.8 um of trunk wire off M5 and M6.

Last ECO, run eco-1e6c93d
=========================

Run eco-1e6c93d is ``make signoff`` at commit 1e6c93d, which added the stage ``5_4_eco`` (``flow/last_eco.tcl``) after the block of eco-caa7261, so only that stage, fill, streaming and the later steps ran.
The stage extracts the routed block in a session of its own and reads the same slack as sign-off did (+0.3 ps setup, -3.2 ps hold).
It splits each net with a slew miss by a buffer halfway between the driver and the failing loads, since repair_design leaves those nets, and repairs setup and hold with margins of 10 and 8 ps, wider than the first round's because that round's reroute took about 6 ps.
The trunk guides were left as they were, so that the reroute moves no clock arrival.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slew buffers
     - 2 nets, 1 and 12 loads moved behind a BUFx4
   * - repair_timing, setup margin 10 ps
     - 3 cells resized, 1 pin swap, +0.3 to +11.0 ps
   * - repair_timing, hold margin 8 ps
     - 26 hold buffers, -3.2 to +8.0 ps
   * - detailed route of 72 touched nets
     - 255 markers after the first pass, 0 after the fourth, 45 minutes, peak 34.5 GB

Timing of the routed stage, read by hand after the stage from an extraction by ``flow/extract_stage.tcl`` on ``5_4_eco``, one corner a session:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew misses
   * - SS, func
     - +8.3
     - +26.4
     - 0
   * - TT, func
     - +132.0
     - +14.3
     - 0
   * - FF, func
     - +193.8
     - +8.0
     - 0
   * - SS, shift
     - +124.6
     - +26.4
     - 0
   * - FF, shift
     - +442.6
     - +8.0
     - 0

The sign-off run on this block is recorded in ``runs/signoff-74c1684.rst``.
