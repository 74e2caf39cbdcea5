Kedge-ETU clock-edge transport unit
###################################

The clock-edge transport unit (ETU) moves 256-bit cross-partition frames between the local emulation fabric and four peer chips, and keeps this chip within a bounded window of emulated steps of its slowest peer.
Each chip carries four ETUs, one per quadrant.
This document specifies one of them, the flat ASAP7 hard block ``etu``.
You find its ports and registers in the ETU interface, and the checked review cases in the design review.
The requirements are those of the Kedge-ETU block implementation specification.

.. contents::
   :local:

Data flow
=========

Outbound, the fabric offers one frame per cycle with a peer number and a target.
The outbound tagger stamps each frame with the current step and the peer's next sequence number, and writes it into the peer's region of the retention buffer.
Each link transmitter reads its next frame from retention and sends it as four payload words and a trailer word, so each link carries one frame every five cycles and the four links together carry four frames every five cycles.
A frame stays in retention until the peer acknowledges that it has received the whole step.

Inbound, each link receiver checks the CRC of every frame and writes good frames in arrival order into its own reorder buffer.
The replay merge hands the fabric every frame of the current step from the four reorder buffers, one per cycle.
When the step is complete at every peer, the merge ends it at the fabric port, and the step is acknowledged to every peer as delivered.
The window barrier collects the peers' delivered acknowledgments and advances the window base.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Outbound tagger
     - ``etu_tagger``
     - fabric ingress skid register, step counter, per-peer sequence, window, region and step-size checks, retention write queue
   * - Retention buffer
     - ``etu_retention``
     - two banks, each two ``fakeram_256x128`` (data) and one ``fakeram7_256x34`` (header), read scheduler for the four transmitters
   * - Link transmitter
     - ``etu_link_tx`` (4)
     - prefetch and serializer registers, CRC-32 generator, control words, start-up, credit count, replay pointer
   * - Link receiver
     - ``etu_link_rx`` (4)
     - port register, deserializer, CRC-32 checker, accepted count, start-up and NAK states
   * - Reorder buffer
     - ``etu_reorder`` (4)
     - two ``fakeram_256x128`` (data) and one ``fakeram7_256x32`` (step tags)
   * - Replay merge
     - ``etu_merge``
     - per-band 2:1 pre-merge, final 2:1, egress queue, step completion
   * - Window barrier
     - ``etu_barrier``
     - outbound and inbound scoreboards, acknowledgment registers, window base, retirement pointer, free pointers
   * - Registers
     - ``etu_regs``, ``etu_cdc``
     - APB slave in ``pclk``, handshake crossing to ``tclk``
   * - Wrappers
     - ``etu_sram_256x128``, ``etu_sram_256x34``, ``etu_sram_256x32``, ``etu_clock_gate``, ``etu_sync``, ``etu_reset_sync``
     - macros, ICGx1 clock gates, two-flop synchronizers

Steps, windows and sequence numbers
===================================

Steps are numbered modulo 256.
Every comparison of two steps is made on their 8-bit difference, so ``WINDOW_DEPTH`` must stay at or below 127.
At a depth of 128 the tagger can close step ``delivered + 128``, which a receiver then reads as behind its received acknowledgment, and a run of frameless steps never closes.
A step ``a`` is at or after step ``b`` when ``(a - b) mod 256`` is below 128.
Acknowledgments and closed steps reset to 255, which reads as step -1, so that no step is acknowledged or closed after reset.

Sequence numbers count the frames sent to one peer, modulo 256, starting from 0 after reset.
The receiver of a peer's link counts the frames that it has accepted, and uses that count as the slot of the next frame in its reorder buffer.
No sequence number travels in a frame's words, but every frame's CRC is seeded with it (see CRC-32), so a receiver that expects another sequence number rejects the frame.
Sequence numbers travel openly only in NAK and REPLAY words.

The fabric must keep to three rules, and the tagger enforces all three:

* At most 128 frames go to one peer in one step.
  A frame beyond that is accepted, dropped and flagged in ``ERROR.step_overflow``.
* A frame to a peer that is disabled in ``CONFIG.peer_enable`` is accepted, dropped and flagged in ``ERROR.disabled_peer``.
* The fabric runs only up to ``fab_run_limit``.
  The tagger stalls ``fab_tx_ready`` while the current step lies outside the window, so a transfer offered beyond ``fab_run_limit`` waits.

Link protocol
=============

Each link carries one 64-bit word per cycle in each direction, with ``valid`` and ``ctrl``.
A frame is five words with ``ctrl`` low, sent in five consecutive cycles.
A control word has ``ctrl`` high and is sent only between frames.
A cycle with ``valid`` low carries nothing.
The link must not lose or insert words.
A link that does is recovered only by resetting every chip.

Frame words
-----------

.. list-table:: Trailer word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - CRC-32
   * - 31:24
     - step
   * - 23:16
     - target
   * - 15:8
     - received acknowledgment
   * - 7:0
     - delivered acknowledgment

Word ``k`` of a frame carries data bits ``64k+63`` down to ``64k``.
The trailer's CRC covers words 0 to 3 and bits 31:0 of the trailer, so it also protects the step, the target and both acknowledgments.

Control words
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - CRC-32 over bits 31:0
   * - 31:28
     - type: 1 INIT, 2 UPDATE, 3 NAK, 4 REPLAY
   * - 27:25
     - zero
   * - 24
     - seen (INIT only): the sender has received a good INIT from this peer
   * - 23:16
     - argument: closed step (UPDATE), expected sequence number (NAK), first resent sequence number (REPLAY), zero (INIT)
   * - 15:8
     - received acknowledgment
   * - 7:0
     - delivered acknowledgment

A control word whose CRC fails, or whose type is not listed, is dropped and counted in ``LINK_ERRORS``.
Once ``seen`` is set, every such word also counts as one rejected frame in ``LINK_ERRORS``, in the NAK state too, and puts the receiver into the NAK state, because it can be a frame word whose ``ctrl`` bit flipped.
A frame that such a word cuts short is not counted again.
Otherwise a frame whose five words all had their ``ctrl`` bit flipped would vanish, and the next UPDATE would close its step without it.

CRC-32
------

The CRC uses the IEEE 802.3 polynomial ``0x04C11DB7``, processed most significant bit first, with an initial value of ``0xFFFFFFFF`` and no final inversion.
The bits enter in the order in which they are numbered on the link, highest first: word 0 bit 63 first, then down to word 3 bit 0, then trailer bit 31 down to bit 0.
A frame's CRC starts from ``0xFFFFFFFF`` with the frame's sequence number XORed into bits 7:0, and the receiver checks it with the sequence number that it expects next.
A duplicate or skipped frame therefore fails the CRC and is recovered by NAK, even when the REPLAY that would have set the discard count was lost.
This closes a case in which a repeated NAK makes the transmitter replay twice, the second REPLAY is corrupted, and the receiver, already out of the NAK state, would take the second copies of the resent frames as new frames.
A control word's CRC runs over its bits 31 down to 0 from ``0xFFFFFFFF``.
As an example, an UPDATE with closed step 5, received acknowledgment 3 and delivered acknowledgment 4 has bits 31:0 of ``0x20050304`` and a CRC of ``0x4AB8AC1E``.

Acknowledgments
---------------

Every trailer and control word carries two cumulative acknowledgments of the reverse direction:

* The received acknowledgment is the last of the peer's steps that this chip has received in full.
  A receiver has received step ``s`` in full when it has accepted a frame of a later step, or a good UPDATE with a closed step at or after ``s``, while it was not waiting for a replay.
* The delivered acknowledgment is the last step that this chip's merge has ended at the fabric port.
  It is the same on every link.

A receiver takes an acknowledgment only when it is at or after the one that it holds, so a stale copy is harmless.
The received acknowledgment frees the peer's frames of that step and earlier from retention.
The delivered acknowledgment moves the window base and, through the retirement pointer, returns credits.
INIT words carry 255 in both fields, and a receiver ignores them there.

Start-up
--------

After reset, a transmitter sends INIT words in every cycle, at least 64 of them, and its receiver ignores every word but INIT.
The 64 words are sent even when the peer already runs, so that a peer never misses this end's reset because one INIT was lost.
Each end keeps two flags per link:

* ``seen`` is set when the receiver takes a good INIT.
  From then on the receiver acts on good control words and accepts frames.
* ``running`` is set when the receiver takes a good INIT with its seen bit set, or any good non-INIT word, after ``seen``.
  From then on the transmitter stops sending INIT and starts its normal traffic with an UPDATE word, or with a REPLAY and its UPDATE when a NAK from the peer is waiting.

An end that has received a good non-INIT word treats a later good INIT as a link-down error, and so does an end that is ``running`` and takes a good INIT with its seen bit clear.
The second rule catches a peer that is reset during start-up, after this end started to run on its INIT but before its first non-INIT word.
It sets ``ERROR.link_down`` for that link, and the link stops: its transmitter sends nothing and its receiver ignores every word until ``tclk_rst_n`` is asserted.
INIT words that are still on the wire when the peer starts arrive before its first non-INIT word, so they raise no error.
A lone reset of one chip raises link-down at its running peers, and needs a reset of every chip.

Until its ``seen`` flag is set, an end ignores the control words and acknowledgments of a peer that has not been reset yet, so nothing that the peer held before the reset reaches the scoreboards.

Transmitter
-----------

A running transmitter sends, at each word boundary, the first of these that is due:

1. REPLAY(``x``) after a NAK(``x``), then one UPDATE, and then the frames from ``x`` on.
   A NAK that arrives before the REPLAY of an earlier one is sent is answered by that REPLAY, with the later ``x``.
   One that arrives after it gets a REPLAY of its own, and the UPDATE follows the last REPLAY.
2. NAK(``e``) when its own receiver asks for one, ``e`` being that receiver's accepted count.
3. The next frame, when one is written and not yet sent and fewer than 256 frames are sent to the peer in steps that the barrier has not retired.
4. An UPDATE, when any of the three cumulative fields (closed step, received acknowledgment, delivered acknowledgment) has changed since it was last sent, or 64 cycles have passed since the last word with those fields.

Frames sent back to back therefore keep the link at one frame every five cycles, and control words fill only the gaps.

The closed step in an UPDATE is the last step whose frames to this peer have all been sent.
When the transmitter has sent every frame written for the peer, it is the tagger's closed step, which is the last step whose end has passed the write queue.
Otherwise it is the step before the step of the next unsent frame.
After a rewind to ``x``, the transmitter reports as closed only the peer's own received acknowledgment, until its resent frames move it on again, so no step is reported closed whose end lies after the replay pointer.

On NAK(``x``) the transmitter rewinds its replay pointer to ``x``.
A NAK whose ``x`` lies outside the frames that it still holds (``x`` before the oldest held frame or after the next new frame) is dropped and counted in ``LINK_ERRORS``.
Frames resent after a rewind take no new credit.
A NAK that repeats after the peer has acknowledged the step can rewind the transmitter onto frames that are already freed, whose slots the tagger may have written again.
Such frames are older than the peer's accepted count, so the peer discards them as duplicates, and the transmitter never takes their step for its closed step.

Receiver
--------

A receiver takes frame words in five-word groups.
It rejects a frame when the CRC fails, when ``valid`` falls or a control word arrives inside a frame, or when the frame is not a duplicate and its step lies outside ``[current step, current step + WINDOW_DEPTH)`` of the merge.
Duplicates skip the window check, because their steps may already be delivered.
On a rejection it counts the error, enters the NAK state, and asks its transmitter for NAK(accepted count).
In the NAK state it drops every frame word, ignores the closed step of every UPDATE, and still acts on every other field of a good control word, so NAKs in both directions at once resolve.
In the NAK state it asks for the NAK again 64 cycles after its last rejection or request, and the transmitter sends it at its next word boundary.
A bad control word in the NAK state is a rejection too, and asks for another NAK at once.
A good control word that cuts a frame short is acted on as in the NAK state.
It leaves the NAK state on REPLAY(``x``) with ``x`` at most 128 frames before its accepted count, and then discards the first ``accepted - x`` frames as duplicates.
A REPLAY ahead of the accepted count is ignored.
A REPLAY(``x``) outside the NAK state sets the same discard count, which covers a repeated NAK.
The acknowledgments of every good trailer are taken, duplicates included.

A good frame that is not a duplicate is written into the reorder buffer at slot ``accepted mod 256``, adds one to the inbound scoreboard cell of its step and this peer, moves the received acknowledgment to the step before its own, and increments the accepted count.

Recovery is go-back-N, and every cumulative field is repeated by the next UPDATE or trailer, so a lost, corrupted or misframed word costs time only.
A ``ctrl`` bit flipped to 0 makes a control word look like the start of a frame, and the frame is then rejected when ``valid`` falls or its CRC fails.

Credits
-------

A transmitter counts the frames that it has sent to its peer in steps that the barrier has not retired, and starts a new frame only while that count is below 256, the size of the peer's reorder buffer.
At each retired row the barrier returns that row's outbound count of each peer.
Credits therefore return in whole steps, and a reorder buffer never holds more than 256 frames.

Window barrier
==============

The barrier keeps two scoreboards of ``WINDOW_DEPTH`` rows with one 8-bit cell per peer.
Each is a ring.
A step's row is the row of the ring's first step plus the step's distance from that step, modulo the depth, so any depth from 32 to 128 works while steps wrap at 256.

* The outbound scoreboard counts the frames that the tagger has written for each step and peer.
  Its first step is the retirement pointer's step.
* The inbound scoreboard counts the good frames received for each step and peer, less those that the merge has issued.
  Its first step is the merge's current step.
  Its rows return to zero through the merge, which checks the row at each step end and flags ``ERROR.scoreboard`` if a count is left.
  An increment for a step that has already ended, which only a peer that breaks the protocol can cause, is dropped and also flags ``ERROR.scoreboard``.
  Nothing else clears them.

The window base is one past the modular minimum of the enabled peers' delivered acknowledgments.
At least one peer must be enabled.
With none, the block carries no traffic.
It is updated in one cycle, so it can jump several steps at once.
``fab_run_limit`` is ``base + WINDOW_DEPTH - 1``.

The retirement pointer follows the base one row per cycle.
At each row it returns every peer's credits and clears the row's outbound counts.
A row is retired only after each peer's free pointer has passed it.

Each enabled peer has a free pointer that follows the peer's received acknowledgment one row per cycle, and adds each row's outbound count for that peer to the peer's free sequence number.
Frames before the free sequence number may be overwritten in retention, so a peer's slots are freed as soon as it has received the step, whatever the other peers do.

The tagger stamps the current step only while it lies within ``WINDOW_DEPTH`` steps of the retirement pointer, so a row is never stamped before it is cleared.
It writes a frame for a peer only while fewer than 128 of that peer's frames are held, that is, while the write sequence number is less than 128 ahead of the free sequence number.

A disabled peer is taken as acknowledged and closed for every step.
It is left out of the base and of step completion, its free pointer is not needed, and its link sends nothing and ignores every word that it receives.

Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - Retention data, two banks of 256 x 256 bits
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
   * - Retention headers
     - ``fakeram7_256x34``
     - 2
     - 8.93 x 42.0
   * - Reorder data, per link
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
   * - Reorder step tags, per link
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0

Every macro is single-port, with one access per cycle, and reads the addressed word one cycle after its clock edge.
A retention frame's bank is bit 0 of its sequence number, and its row is the peer number and sequence bits 6:1, so each peer owns 128 slots.
A retention header holds the frame's step in bits 7:0 and its target in bits 15:8, and bits 33:16 are zero.
A reorder tag holds the step in bits 7:0 and the target in bits 15:8, and bits 31:16 are zero.

In each cycle the retention buffer does at most one write and one read, in different banks.
The write at the head of the queue goes first, and the read scheduler chooses, in round-robin order, a transmitter request whose bank differs from the write's.
The write and the granted read pass a register before they reach the macros, so the read data reaches the transmitters three cycles after the grant.
The register keeps the scheduler's decision out of the macro's input setup time, which the trial global route missed by 27 to 195 ps with a two-cycle read.
A reorder buffer is written at most once every five cycles.
The write wins, and the merge retries the next cycle.

The macros have a typical timing view only, so signoff derates them by 10%, and every figure that depends on their timing is an estimate.

Replay merge
============

The merge keeps the current step, starting at 0, and a read pointer for each reorder buffer.
Because each peer sends in step order, the head of reorder buffer ``p`` holds a frame of the current step whenever the inbound count of the current step and peer ``p`` is above zero.
The merge issues at most one frame per cycle, choosing among the links with frames in round-robin order within each band (links 0 and 1, links 2 and 3) and then between the bands.
It issues a frame only while the egress queue has room for every frame in flight.

The current step is complete when every enabled peer's received acknowledgment is at or after it, its inbound counts are zero, and no frame of it is in flight.
The merge then ends the step at the fabric port.
The end rides on the step's last frame (``fab_rx_end`` with ``fab_rx_frame`` high) when the step is already closed by every peer when that frame is issued, and is otherwise a transfer of its own with ``fab_rx_frame`` low.
At the ports, the end rides on the step's last frame when every peer's closing word or frame reached the block at least 3 cycles before the trailer of that last frame, never when one arrives after the frame is offered at the fabric port, and either way in between.
The current step moves on by one when the merge issues the end, and the delivered step becomes the ended step when the fabric takes it.
``STATUS`` shows the current step, which can therefore be ahead of the last end that the fabric has taken.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``tclk``
     - ``tclk``
     - 1.0 ns
     - func
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - func, asynchronous to ``tclk``
   * - both
     - ``tclk``, ``pclk``
     - 10 ns
     - shift

``tclk`` is derived from the 32 Gb/s link lanes at 32 bits per lane per cycle.

Resets
------

``tclk_rst_n`` and ``presetn`` are active low and asynchronous at the pins.
Each is synchronized in its own domain by ``etu_reset_sync``, two flip-flops that assert and release the internal reset synchronously, and every flip-flop of the design uses a synchronous reset, because ASAP7 scan flops have no asynchronous reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it must cover
   * - ``tclk_rst_n``
     - 64 ``tclk`` cycles, and longer than the one-way link latency outside the block
     - two synchronizer stages, the clearing of every ``tclk`` pipeline and handshake, four ``pclk`` cycles, so that the ``pclk`` half of the crossing sees it, and the words that a peer sent before the reset, which arrive during it and are dropped
   * - ``presetn``
     - 4 ``pclk`` cycles
     - two synchronizer stages in ``pclk`` and the ``tclk`` half of the crossing, which sees it through its own synchronizer
   * - both together
     - the longer of the two
     -

In ``func`` mode the internal reset is asserted at the first edge that sees the pin low and released at the second edge that sees it high.
A transfer at a port can still complete at the first ``tclk`` edge after ``tclk_rst_n`` falls.
From the second edge until the internal reset ends, ``fab_tx_ready``, ``fab_rx_valid`` and every ``linkN_tx_valid`` are low, so no transfer completes, the links send nothing, and the receivers ignore every word.
The tclk domain samples ``CONFIG`` while its reset is asserted and holds it while it runs, so a change of ``CONFIG`` takes effect at the next ``tclk`` reset.
A ``tclk_rst_n`` alone clears every count, pointer, scoreboard and acknowledgment, and the links start again with INIT.
The memories keep their contents, which no pointer then reaches.
Register accesses to ``pclk`` registers go on, and an access that needs the ``tclk`` half completes with ``apb_pslverr``.

A ``presetn`` alone resets the APB slave, ``CONFIG`` and ``SCRATCH`` to their reset values, and the ``pclk`` half of the crossing.
Traffic keeps running with the sampled configuration.
The ``tclk`` half of the crossing is reset too, so a request that was in flight is dropped.

Each half of the crossing is reset by either reset.
The ETU interface (Register access) gives the rules of APB accesses around ``presetn`` and ``tclk_rst_n``.

Modes
-----

In ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz.
``test_mode`` bypasses both reset synchronizers, so the reset pins reach the flip-flops directly.
The ``tclk`` flip-flops are split into chains of at most 1,000 flip-flops, and the ``pclk`` flip-flops form the last chain.
In ``func`` mode ``scan_en`` and ``test_mode`` are low.

Pipeline and latency
====================

The acknowledgment loop takes 4 cycles from the trailer or control word at the link port to ``fab_run_limit``: port register, CRC check, base update and output register.
It is the same for a jump of any size.

A frame of the current step takes 8 cycles from its trailer at the link port to ``fab_rx_valid``: port register, CRC check, reorder write and inbound count, merge select, SRAM read, read register, band merge and output register.

Both figures are measured by the testbench without contention, against the limits of 7 and 10 cycles.

Throughput is four frames every five cycles each way, about 205 Gb/s, because each frame's trailer takes a fifth link word.
It holds for steps of up to 64 frames per peer with a link round trip of up to 80 cycles outside the block.
Steps of 128 frames per peer fill a retention region, so the next step waits for an acknowledgment round trip, and throughput then falls to about 0.78 frames per cycle.

Floorplan
=========

The die is a 1.6:1 rectangle, taller than wide, because the west edge carries about 560 fabric pins.
The outline is fixed at RTL freeze from the cell area of the routed block, so that cells, taps and the 19,008 um2 of macros fill 56% of the core, padding, fill and decap excluded.
Run grt-pass1 gave 12,154 um2 of standard cells and 395 um2 of taps after the clock tree and the repairs at global route, which detailed routing does not change.
With the macros that makes 31,557 um2, so the core must hold 31,557 / 0.56 = 56,352 um2.
A die of width W at 1.6:1 with a 2.16 um core margin has a core of (W - 4.32) x (1.6 W - 4.32), which reaches that area at W = 191.18 um.
Rounded up to the 0.432 um grid of the macro columns, the die is 191.376 x 306.202 um, or 58,600 um2, with a core of 187.056 x 301.882 um (56,469 um2) and a utilization of 55.9%.
The top has placed this outline, so it stays fixed when a later change takes cells out, and the own checks report a block below 56% and fail only a core fuller than 58%.

Four macro columns run through three bands:

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
   * - North
     - links 0 and 1, each with its two ``fakeram_256x128`` macros facing across the link's own logic channel, and its tag macro in the channel at the outer end
   * - Middle
     - retention banks 0 and 1 arranged the same way, with each header macro centred in its channel
   * - South
     - links 2 and 3, as the north band

The west macro of each pair is mirrored, so that the pins of both face the channel, which is about 31.5 um wide.
No net crosses more than one macro, and gaps of about 17.5 um between the bands leave horizontal corridors.
The 256-bit read buses of the link and retention macros run vertically in the channels, which line up from band to band.
A west strip of about 35 um holds the tagger, barrier and final merge, next to the fabric pins.

Fabric pins sit on M4 and M6 in the middle 70% of the west edge.
Link pins sit on M3 and M5 above or below their own channel, links 0 and 1 on the north edge and links 2 and 3 on the south edge.
APB, clocks, resets and test pins are on the east edge, with the clock entry at mid height.

Power and manufacturability rules
---------------------------------

The grid uses M1 and M2 rails, M5 and M6 straps, M8 and M9 straps, and M9 pins, and the macros join it through M4 and M5.
Every fourth M7 track over the block is reserved for the chip's own routes.
The flow removes those tracks from the routing grid and puts an obstruction over each of them from the floorplan on.
M7 carries only via landings between M6 and M8, on free tracks.
Every cell with five or more signal pins, counted from the LEF, scan flops included, gets one site of padding on each side.
Clock nets above the leaf level route on M5 and M6.
Leaf nets route on the signal layers, mostly M2 and M3, so the flow keeps them short: after the tree is built, each macro hangs on the nearest leaf that carries no macro yet, and a leaf whose buffer and sinks span more than 30 um (HPWL) is regrouped, its buffer moved to the middle of its sinks and far sinks given a buffer of their own, until none does.
A dummy load of a trunk is moved 2 um from its driver, so that three trunk pins don't crowd one spot.
Such a trunk is any net from a clock port or a tree cell that reaches only tree cells, the dummy loads of the tree included.
Its only wire below M5 is the via stack at each of its pins (M4 at a clock port, M1 at a cell).
The stack's reach beyond the pin is set by the clock cells' pins and the kit's rules, as the table shows, and comes to 0.32 um.
The worst place for a pin is under the middle of an M5 strap pair, from where the stack climbs on the nearer side of the pair.

.. list-table:: Reach of a pin-access via stack from a clock cell
   :header-rows: 1

   * - Step
     - Rule
     - Offset from the pin
   * - M5 tracks clear of a strap pair
     - straps 0.12 um wide and 0.072 um apart; an M5 wire 0.024 um wide keeps 0.072 um from a strap, since the M5 spacing table asks 0.072 um beside a shape wider than 0.025 um
     - track centres 0.084 um or more outside the pair, 0.480 um apart across it
   * - the pair on the M5 grid
     - the pair pitch of 5.4 um is 112.5 M5 pitches of 0.048 um, so every second pair lies half a pitch off the grid
     - nearest clear tracks up to 0.528 um apart
   * - pin under the middle of the pair
     - narrowest clock input 0.06 um
     - (0.528 - 0.06) / 2 = 0.234 um to the nearer clear track
   * - V1 on the M1 pin, M2 to a free M3 track, M3 to an M4 track
     - M3 pitch 0.036 um, M4 pitch 0.048 um along the pin's own height; the jog runs toward the M5 track
     - within the offset above
   * - end of the M4 landing
     - the V4 landing on M4 reaches 0.023 um past the track's centre
     - 0.023 um
   * - one more M5 track
     - the nearer clear track may hold another net's via
     - 0.048 um
   * - total
     -
     - 0.305 um, taken as 0.32 um

A pin clear of the straps needs less: an M3 track past one neighbour's access (0.054 um), the next M5 track (up to 0.048 um) and the landing (0.023 um), 0.125 um in all.
An earlier version of this table took 0.024 um, the spacing between narrow wires, as the M5 spacing to a strap, and added the M3 jog to the M4 run; its total of 0.317 um gave the same reach.
The clock cells' input pins are 0.06 um (BUFx12 and the inverters) or 0.08 um (BUFx8) wide and 0.216 um tall, and the outputs and the CKINVDC inputs span the cell, so the reach is counted from the pin's bounding box.
A pin under an M6 strap pair climbs on M5, which is a clock layer.

Sizes and margins
=================

The retention region of 128 frames per peer holds two steps of 64 frames, which covers a link round trip of 80 cycles plus the block's own 12 cycles at 4 frames every 5 cycles per peer, since one step of 64 frames to each of four peers takes 320 cycles.
The reorder buffer of 256 frames per link matches the credit limit.
``WINDOW_DEPTH`` is 32, the smallest depth that the specification allows.
Every depth from 32 to 127 is supported, and depths 48 and 127 are simulated besides 32.

Cell count
----------

The specification's estimate of about 48,000 placed cells is corrected, since the depth cannot go lower.
The planned size is 87,000 placed cells, taps, fill and decap excluded, derived in the table below.

The synthesis column splits the flat netlist of ``make synth`` (76,241 cells) by unit.
The split comes from ``scripts/synth_units.tcl`` (``yosys -c``, with ``ETU_BUILD`` set to a folder of its own after ``make synth``), a copy of ``flow/synth.tcl`` that keeps the hierarchy (``read_slang --keep-hierarchy`` and ``synth`` without ``-flatten``) and maps the XOR gates of the CRC functions in an ABC run of their own, naming them ``crc_tree_N``.
Frame registers are the 256-bit frame and 64-bit link-word registers of the tagger, retention buffer, links and merge (7,956 flops), each counted with every gate that feeds only frame registers.
Fanout buffers are counted apart, because placement replaces them.
The hierarchical netlist has 1,968 cells more than the flat one, apart from buffers, since synthesis cannot optimize across unit boundaries there, and that difference has a row of its own.

The flow column is the count of the routed block against its synthesized netlist, by the name that each tool gives its cells.
The scan swap replaces each of the 12,478 flops by its scan twin in place, so it adds no cell.
Of the 7,641 hold buffers, 5,211 lie on paths into macro inputs, 764 on paths that reach only scan inputs and 1,666 on other flop inputs.

.. list-table:: Planned cells at ``WINDOW_DEPTH`` 32, counted by ``scripts/count_cells.tcl`` on a synthesis of commit b2716d7 and on the routed block of run eco-1e6c93d
   :header-rows: 1

   * - Unit or class
     - Cells at synthesis
     - Cells added by the flow
     - Total
   * - CRC-32 trees and accumulators of the four links
     - 10,025
     - 0
     - 10,025
   * - Frame registers and their input logic
     - 28,765
     - 0
     - 28,765
   * - Window barrier, 32 scoreboard rows
     - 15,659
     - 0
     - 15,659
   * - Control of the tagger, retention buffer, links, reorder buffers and merge
     - 16,075
     - 0
     - 16,075
   * - APB registers, clock crossing and resets
     - 1,679
     - 0
     - 1,679
   * - Optimization across unit boundaries in the flat synthesis
     - -1,968
     - 0
     - -1,968
   * - Fanout buffers of synthesis, replaced at placement
     - 6,006
     - -5,989
     - 17
   * - Tie cells, spread to their loads
     - 0
     - 99
     - 99
   * - Port buffers
     - 0
     - 1,169
     - 1,169
   * - Buffers of timing-driven placement
     - 0
     - 4,815
     - 4,815
   * - Clock tree, 1,622 buffers and 1,212 dummy loads
     - 0
     - 2,834
     - 2,834
   * - Hold buffers
     - 0
     - 7,641
     - 7,641
   * - Slew, capacitance and setup repair from placement to the last ECO
     - 0
     - 115
     - 115
   * - Total
     - 76,241
     - 10,684
     - 86,925

The same hierarchical synthesis at depth 64 gives the window barrier 29,499 cells without buffers, so a scoreboard row costs about 430 cells before the flow and the rest of the barrier about 1,800.
The CRC trees and the frame registers with their input logic take more than half of the synthesized cells, and hold buffers are the largest share of what the flow adds.
The flow's share is that of run eco-1e6c93d, so the planned 87,000 cells hold for the same RTL and flow.
Release 1.2's hold repair may use the kit's hold buffers and keeps smaller margins, derived from release 1.1's stage reports (``runs/power-recovery.rst``), so its routed block (run signoff-e105a36) has 81,425 placed cells: 2,157 hold buffers, of which 1,469 lie on paths into macro inputs, 160 on paths that reach only scan inputs and 528 on other flop inputs, 1,170 port buffers, 4,816 buffers of timing-driven placement, 100 tie cells, the same clock tree of 2,834 cells, 17 synthesis buffers and 97 cells of slew, capacitance and setup repair, beside 70,234 logic cells and flops of the synthesized netlist (70,235 there without its fanout buffers).
Release 1.2.1's block (run rel-ac7ee24, ``scripts/count_cells.tcl`` on its final database), from the mended RTL, has 81,243 placed cells: 2,043 hold buffers (1,444 into macro inputs, 68 reaching only scan inputs, 531 on other flop inputs), 1,170 port buffers, 4,432 buffers of timing-driven placement, 100 tie cells, a clock tree of 2,831 cells (1,621 buffers and 1,210 dummy loads), 17 synthesis buffers and 105 cells of slew and timing repair, beside 70,545 logic cells and flops.
The planned 87,000 cells therefore stay an upper figure for the same RTL.
You can count a routed block yourself with ``ETU_COUNT_DB=build/flow/6_final.odb ETU_COUNT_REFERENCE=build/flow/1_synth.odb openroad -no_init -exit scripts/count_cells.tcl``, and the script sorts the cells by unit when ``ETU_COUNT_DB`` names a netlist that keeps the hierarchy.

Sign-off
========

``make signoff`` builds the block from the RTL to GDS and its hand-off views (see the integration notes), and then runs ``signoff run signoff/etu.toml`` in modes ``func`` and ``shift`` at every corner, followed by the project's own checks.
The target fails if any part fails.
The own checks hold the routed block to the rules that the signoff command does not judge:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Target
   * - Utilization
     - standard cells, taps and macros over the core, padding, fill and decap excluded
     - reported, at most 58%
   * - SLVT share
     - SLVT cells over all placed cells but taps, fill and decap
     - at most 32%
   * - Skew
     - latest minus earliest clock arrival over every ``tclk`` register and macro clock pin, at SS, TT and FF
     - at most 80 ps
   * - Clock layers
     - wire length of each clock net by layer, and no trunk shape off M5 and M6 farther than 0.32 um from one of its pins
     - report, and no such shape
   * - Padding and reserved tracks
     - one free site on each side of every cell with five or more signal pins, and no shape of any kind on a reserved M7 track
     - rules met, zero shapes
   * - Clock-pin slew
     - judged only if the SDC sets a clock-path transition limit, which it does not
     - reported
   * - Scan shift
     - every chain of the layout netlist flushes alternating, walking-one and random patterns (``make scan-sim``)
     - every bit compared
   * - Four-state reset
     - no control output unknown once both resets have acted, in a four-state simulation of the RTL (``make xsim``)
     - no unknown sample

Each check has a ``-bad`` target that breaks its input and passes only if the check fails.
The block has one level, so timing across levels does not apply.

RTL freeze
==========

The RTL is frozen as of commit 2196cfa, which made the changes of cases 25 to 27 of the ETU design review.
From then on an RTL change needs a reason from a report, a review or a failing test, and enters the review table with its test or run.
The outline was fixed at the same point (see Floorplan), and CI runs signoff's coverage check, which needs 90% of lines and of branches.

Protocol models
===============

Two Murphi models check the protocol before and beside the RTL (``make model``, with the ``rumur`` package).
``model/link.m`` covers the words between two chips, with corruption of any word, flipped ``ctrl`` bits, start-up, resets of each chip with words still in flight, NAK and REPLAY.
``model/pipeline.m`` covers one chip's receivers, reorder buffers, scoreboards, retirement, free pointers and merge, cycle by cycle.
They check that every frame is delivered once and in order, that no slot is freed or overwritten before its owner is done with it, that link-down is raised only after a real reset, and that nothing deadlocks.

The models run at the smallest sizes at which requests collide, so each leaves out the following:

* The link model uses frames of two words, three words in flight, steps 0 to 2 with up to three frames per direction, and one reset of each chip, the first chip before the second.
  It has no credits and no gaps inside a frame, and its 64-cycle timers fire only on an idle link, so it checks deadlock but not livelock.
  The run with resets allows one corruption, and the run without resets two.
* The pipeline model has two peers, depth 2, steps modulo 6 (the scaled equivalent of depth 127), reorder buffers and retention regions of two frames, and a fixed number of frames per step.
  Its peers acknowledge at random and have no link errors, and the egress pipeline is a random stall.

The rules for bad control words, the 64 INIT words, link-down on a lost seen bit, replays up to 128 frames back, the depth limit of 127 and the reset length against the link latency came from counterexamples of these models.
