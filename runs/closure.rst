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
