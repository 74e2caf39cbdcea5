ETU design review
#################

The plan was reviewed before design work against the Kedge-ETU block implementation specification.
Each case below was worked through the plan step by step, and the plan was changed as stated.
The last column names the test or run that covers the case.
Cases 25 to 27 were found later, by the flow, the four-state simulation and the bench.
Cases 28 to 43 come from the review of the clock-gating plan of release 1.3, made before its RTL, and case 44 from the testbench on the gated RTL; that RTL and its flow are at commit 131098b and not in release 1.2.
Cases 45 and 46 were found in release 1.2's RTL after its release, by a probe of the ports around each reset.
Bench runs are named by their plusargs (``test=workload``), and the protocol models by their file (``model/link.m``, ``model/pipeline.m``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - The fabric sends 20 frames of step 5 to peer 0 and ends the step while link 0 has sent 4 of them. A close sent then ends step 5 at the peer without 16 frames, which land in the row of step 69. A frame followed at once by an end does the same if the end skips the write queue.
     - high
     - Step ends pass through the write queue in order with frames. A transmitter reports a step as closed only after it has sent every frame of that step.
     - ``test=limits`` (backlog to one peer, frame followed directly by an end), ``model/link.m``
   * - 2
     - The window base advances on the peers' delivery while the merge still holds received frames of the base step or of step base + depth. One shared row clear erases live received counts, so a step never completes or frames are delivered in the next step.
     - high
     - Separate outbound and inbound scoreboards, each a ring with its own first step. Inbound counts return to zero through the merge and are checked at each step end.
     - ``test=limits`` (unequal traffic, long inbound backpressure), ``model/pipeline.m``
   * - 3
     - A depth of 96 or 48 makes steps 200 and 8 share a row after the 8-bit step wraps, and a one-hot row pointer drifts from the step.
     - high
     - Rows are indexed relative to each ring's first step, so any depth from 32 to 128 works.
     - ``test=workload`` (more than 256 steps), ``make sim-depth`` (depths 48 and 128)
   * - 4
     - Steps of 128 frames per peer fill a retention region, and the next step waits an acknowledgment round trip at the single fabric port, which gives 0.78 frames per cycle, or 0.73 with 20 cycles of PCS latency each way.
     - medium
     - Throughput is stated for steps of up to 64 frames per peer and a link round trip of up to 80 cycles. 128 frames per step remains the correctness limit.
     - ``test=workload`` (64 frames per peer, 80-cycle round trip), ``test=limits`` (128 frames to one peer)
   * - 5
     - A peer's delivered acknowledgment jumps five steps between trailers. Advancing the base one step per cycle puts ``fab_run_limit`` 8 or 9 cycles after the word, against 7.
     - medium
     - The base is set in one cycle to one past the modular minimum of the acknowledgments. A retirement pointer follows it, and the tagger gates on that pointer.
     - ``test=latency`` (single-step and multi-step acknowledgments)
   * - 6
     - One chip resets ``tclk`` alone, or two chips leave reset a few cycles apart. Frames sent into a peer in reset are lost, and the peer later takes a later frame as sequence 0. Acknowledgments at their reset value free frames that were never received.
     - high
     - An INIT exchange after reset. No frame is sent or accepted before each end has seen the other's INIT. An INIT on a running link is a flagged link-down error.
     - ``test=reset_tclk``, ``model/link.m``
   * - 7
     - A CRC error hits the last frame or the close of a run's final step, and the close is never repeated. Errors in both directions at once leave both receivers dropping the other's NAKs. A ``ctrl`` bit flipped to 0 leaves a receiver waiting for words that never come.
     - medium
     - A receiver in the NAK state drops only frame words and acts on every good control word. An idle transmitter sends an UPDATE at least every 64 cycles and after every REPLAY. A frame whose words are not consecutive is rejected.
     - ``test=errors``, ``model/link.m``
   * - 8
     - An APB write has crossed to ``tclk`` when ``tclk_rst_n`` asserts. The ``pclk`` half reports ``apb_pslverr``, but its pending request performs the write after the reset and completes the next access early. ``presetn`` alone leaves a stale acknowledgment in the other half.
     - medium
     - Each half of the crossing is reset by either reset. An access that spans a reset completes with ``apb_pslverr``, and ``apb_pready`` stays low until both halves are idle.
     - ``test=reset_pclk``, ``test=reset_cross``
   * - 9
     - Four 256x128 macros and a tag column side by side with pins facing west make 951 nets cross the westernmost macro on M6, the only horizontal layer over macros: 90% of M6 at the router's 75% capacity, before any strap.
     - high
     - Each link's and each retention bank's two data macros face each other across the unit's own logic channel, so no net crosses more than one macro. The M6 strap pitch over macros leaves room for crossings.
     - trial global route on the designed floorplan, with overflow reported in runs/
   * - 10
     - At a depth of 128 the ``tclk`` flip-flops reach 15,400 to 17,000, over 1,000 per chain on 15 chains.
     - medium
     - The chain count is set from the flip-flop count after the first synthesis, with at most 1,000 flip-flops a chain.
     - CI floorplan and scan check of chain lengths
   * - 11
     - A step end taken as a frameless transfer costs a fabric port cycle, so steps of 2 frames reach at most 0.67 frames per cycle.
     - low
     - ``fab_tx_end`` and ``fab_rx_end`` ride on the last frame's transfer. ``fab_tx_frame`` and ``fab_rx_frame`` low mark an end with no frame.
     - ``test=limits`` (frame followed directly by an end), ``test=workload``
   * - 12
     - The replay latency of 7 cycles left out one of the two registers between the macro and the port, and the text claimed four frames every five cycles on every link.
     - low
     - Replay is 8 cycles. Each link carries one frame every five cycles.
     - ``test=latency``
   * - 13
     - Frame 10, the last frame of step 5, arrives with a bad CRC. Before the NAK arrives, the sender goes idle and sends an UPDATE with closed step 5. The receiver closes step 5 without frame 10 and acknowledges it as received, so the sender frees the frame, and the replayed frame corrupts a later step's row. The UPDATE after REPLAY(10) can do the same.
     - high
     - A receiver waiting for a replay ignores the closed step of every UPDATE. After a rewind, a transmitter reports as closed only the peer's received acknowledgment until its resent frames move it on.
     - ``test=errors`` (replay of a step's last frame with the close in flight), ``model/link.m``
   * - 14
     - A chip leaves reset while its peers still run at about step 40. Their next UPDATE words carry closed step 40 and delivered step 38, which the chip accepts, so its merge ends steps 0 to 40 with no frames and its base moves to 39.
     - high
     - Until a receiver has taken its peer's INIT, it ignores every other word, control words and acknowledgments included.
     - ``test=reset_tclk`` (a peer still running while the block leaves reset), ``model/link.m``
   * - 15
     - With a one-way delay of D cycles, INIT words sent before each end sees the other's INIT arrive until 2D on a running link, so a plain INIT exchange always raises link-down at one end. If one end starts early and its few INIT words are lost, the other waits forever.
     - high
     - INIT carries a seen flag. An end runs after a good INIT with the flag set, or a good non-INIT word. INIT raises link-down only after the peer's first non-INIT word. INIT is repeated in every cycle until the end runs.
     - ``test=reset_tclk`` (corrupted INIT words, ends leaving reset apart), ``model/link.m``
   * - 16
     - Retention slots freed only as the retirement pointer passes a row halve the run-ahead: with one peer's fabric stalled and every peer having received steps 0 to 31, the regions fill and the tagger stops at step 32, although ``fab_run_limit`` is 63.
     - medium
     - Each peer's slots are freed as soon as its received acknowledgment advances, by a free pointer per peer over the outbound counts. Credits and row clears stay with the retirement pointer.
     - ``test=limits`` (run-ahead with one peer's fabric stalled), ``model/pipeline.m``
   * - 17
     - A frame whose five words all have their ``ctrl`` bit flipped reads as five bad control words, which are dropped silently, and the next UPDATE closes the frame's step without it.
     - high
     - Once ``seen`` is set, a bad control word is a rejection and starts the NAK state.
     - ``test=errors`` (flipped ``ctrl`` bits), ``model/link.m``
   * - 18
     - A peer's words sent before this chip's reset, an INIT with the seen bit and an UPDATE with received acknowledgment 0, arrive after the reset ends and free retention slots that were never written.
     - high
     - ``tclk_rst_n`` must last longer than the one-way link latency outside the block, so those words arrive during the reset and are dropped.
     - ``test=reset_tclk``, ``model/link.m``
   * - 19
     - An end runs on its peer's INIT with the seen bit, the peer is reset before its first non-INIT word, and its new INIT without the seen bit is ignored, so start-up hangs with no error.
     - high
     - A running end treats a good INIT without the seen bit as link-down.
     - ``test=reset_tclk``, ``model/link.m``
   * - 20
     - An end that sees its peer's INIT with the seen bit at once starts normal traffic without sending an INIT that arrives, so the peer never learns of the reset.
     - high
     - After reset a transmitter sends at least 64 INIT words before its first non-INIT word.
     - ``test=reset_tclk``, ``model/link.m``
   * - 21
     - At a depth of 128 the tagger closes step ``delivered + 128``, which the receiver reads as behind its received acknowledgment, and frameless steps never close.
     - medium
     - ``WINDOW_DEPTH`` is limited to 127. The design uses 32.
     - ``model/pipeline.m``, ``make sim-depth``
   * - 22
     - A repeated NAK rewinds the transmitter onto a frame that the peer's acknowledgment then frees, and the resend reads a slot that the tagger has written again.
     - low
     - Such frames lie before the peer's accepted count, so the peer discards them as duplicates, and the transmitter takes no step from them. Their data is never delivered.
     - ``test=errors``, ``model/link.m``
   * - 23
     - A receiver accepts all 128 held frames after a replay, and the second REPLAY from its own repeated NAK lies 128 frames back, which reads as ahead, so the resent frames would count as new.
     - high
     - A REPLAY up to 128 frames back is taken. Frame CRCs are seeded with the sequence number, so a frame taken out of order fails in any case.
     - ``test=errors``, ``model/link.m``
   * - 24
     - With an 80-cycle round trip the 64-cycle NAK repeat fires before the REPLAY returns, the transmitter replays twice, the second REPLAY is corrupted, and the receiver takes the second copies as new frames.
     - high
     - A frame's CRC is seeded with its sequence number, so a duplicate or skipped frame fails the CRC.
     - ``test=errors``
   * - 25
     - The retention read scheduler's grant selects the macro address in the same cycle, so the path from the write bank and the grant to a macro address pin missed setup by 27 to 195 ps at the trial global route.
     - medium
     - The write and the granted read pass a register before the macros, and the read data returns three cycles after the grant.
     - runs groute-7a81503 and grt-pass1, every bench run
   * - 26
     - ``fab_rx_frame`` and ``fab_rx_end`` were loaded from unreset pipeline registers on every free cycle, so they were unknown after reset while ``fab_rx_valid`` was low.
     - low
     - Both flags are reset, and cleared whenever the output register takes no transfer.
     - ``make xsim``
   * - 27
     - A peer that breaks the protocol sends a frame of a step that it has already closed, and its trailer is taken in the cycle of the step end. The increment then lands in the row that a later step reuses, and ``ERROR.scoreboard`` stays clear.
     - medium
     - The barrier drops an increment for a step that has already ended and flags ``ERROR.scoreboard``.
     - ``test=bad_peer``
   * - 28
     - An enable path at SS. A gate that clocks 272 flip-flops through a tree of three stages sees the edge about 210 ps before them, and ICGx1 needs 67 to 71 ps of enable setup against 23 to 25 ps at a flip-flop input. The enable then has 693 ps after the launching edge where the feedback mux's select had about 800, and the block's worst setup slack is +14.1 ps. The plan bounded no enable delay.
     - high
     - The flow splits every gate into copies that each clock at most 16 neighbouring flip-flops directly, and sizes them to ICGx4_ASAP7_75t_L, so a gate leads its flip-flops by one stage (about 37 ps at SS) and needs 45 to 52 ps of setup. An enable must reach its gate about 880 ps after the launching edge at SS. Enables that miss it are computed a cycle early or left on the free clock.
     - setup at SS of every gate's enable in the placement and sign-off runs of release 1.3
   * - 29
     - Balancing of a deep gated tree. With gates at the leaf level of the parent tree and three stages below each, the tree builder delays every free branch by up to 210 ps to match, so the output ports lose that much and fabric outputs fail by 130 ps.
     - high
     - As in case 28, a gate drives its flip-flops directly from the leaf level, and the free flip-flops get a buffer stage of a gate's delay, so no branch is delayed by more than one stage. The tree's latest sink at SS moved from 426 to 457 ps with placement parasitics.
     - clock-tree trials cg1 to cg9 (``runs/clock-gating.rst``), port budgets at sign-off
   * - 30
     - Skew between gated and free flip-flops. The tree builder balances average arrivals at one corner, and ICGx1 slows 2.2 times from FF to SS where a BUFx8 chain slows 1.7 times. The estimate was 70 to 85 ps at SS.
     - medium
     - Leaf-level gates of the same threshold voltage as the tree buffers (LVT) leave one short stage to balance. Skew is measured at SS, TT and FF on every run that builds a tree.
     - own skew check at SS, TT and FF
   * - 31
     - Macro clock pins. The flow hangs each macro on the nearest leaf net after the tree is built. A leaf net that drives only gates is one stage early.
     - medium
     - Each macro hangs behind a BUFx8 of its own on the nearest leaf, one stage below the leaves like every flip-flop.
     - own skew check over the 18 macro clock pins (trial cg9 and run cg-89bbdc4 after the tree)
   * - 32
     - A mode change with ``tclk`` running. A gate latches its test input while its clock is low, and no mode times that input against ``tclk``, so a change inside a gate's setup window can clip that group's edge.
     - medium
     - ``test_mode`` and ``scan_en`` change only while both clocks are stopped low, as the integration notes state. With the clocks stopped no change can shorten or drop an edge.
     - ``make scan-sim`` enters and leaves shift with the clocks stopped
   * - 33
     - Reset. In the cycle in which ``rst`` rises, a group with a reset value is clocked because its enable includes ``rst``, and a data group loads only if its own load condition holds, as the feedback mux did. The ``tclk`` half of the register crossing is reset by either reset, so its gated groups need that reset in their enables.
     - none
     - The rule names each group's own reset.
     - ``test=reset_tclk``, ``test=reset_pclk``, ``test=reset_cross``, ``make xsim``
   * - 34
     - A shift through a chain that mixes gated and free flip-flops at FF. Gated to free comes to about -3 ps of hold, free to gated +25 ps.
     - none
     - Hold repair covers shift paths, because the flow leaves ``scan_en`` and ``test_mode`` free.
     - hold in ``shift`` at FF at sign-off, ``make scan-sim``, the hold-fix count
   * - 35
     - Enable hold and glitches. The gate's clock leads its flip-flops, and its latch is closed while the clock is high, so an enable change can't glitch the clock once setup is met. Hold at the gate's enable pin has about 59 ps at FF.
     - none
     - 
     - hold at FF at sign-off
   * - 36
     - Latencies. Enables are computed in the same cycle, so the acknowledgment loop stays at 4 cycles and the replay at 8.
     - none
     - An enable moved a cycle early (case 28) must keep both within 7 and 10 cycles.
     - ``test=latency``
   * - 37
     - Gates and ports. No enable depends on an input port in the same cycle, so no input budget includes a gate's early edge.
     - none
     - 
     - port budgets at sign-off
   * - 38
     - Power target. The 16.40 mW came from gating every enable, and the model charged a gate's clock pin (2.2 fF) as one flip-flop's (0.46 fF), about 0.8 uW too little a gate. The buffers that balance the tree are left out.
     - low
     - The saving is derived again with the gates that the flow builds (copies of at most 16 flip-flops, ICGx4_ASAP7_75t_L) and their clock pins, and the target is set from it. The balancing buffers are counted in the tree's power on the routed block.
     - ``make gating-table``, power at TT at sign-off
   * - 39
     - The group table listed 366 gates over 9,232 flip-flops, against 389 over 8,964 in the text, and one queue entry is written in 79% of cycles.
     - low
     - The table is taken again from the gated RTL. The duty rule applies to a group as a whole, and the egress queue (16% on average) is one group.
     - ``make gating-table`` on the gated RTL
   * - 40
     - Clock layers. The plan called a net that reaches only gates a trunk, but its rule named only tree cells.
     - low
     - Clock gates are tree cells for layer assignment and for the check, which walks through them already. The gate's pins are within the 0.32 um reach.
     - clock-layer check and its bad input on the gated block
   * - 41
     - Test. ``SE`` is tied to ``test_mode``, so every gate is open in a capture cycle and scan can't observe the enables.
     - low
     - ``SE`` follows ``scan_en`` (case 44), so in capture each gate follows its enable. No ATPG runs on the block, so the coverage of the enables is not measured.
     - every bench run on RTL and netlists
   * - 42
     - Drive. ICGx1 driving 8 flip-flops gives about 100 ps of clock slew at SS and adds about 7 ps of clock-to-output delay, and the platform bars ICG cells from repair.
     - low
     - The flow sizes every gate to ICGx4_ASAP7_75t_L (27 ps and 26 ps of slew at TT into 11.5 fF), as in case 28.
     - clock slew at sign-off
   * - 43
     - Simulation and equivalence. A gated clock that the model delays by a delta cycle or a nonblocking assignment would let gated flip-flops sample new values.
     - none
     - The gate's model drives its output by a continuous assignment. The synthesized netlist holds the RTL's gates, and the copies and sizing of the flow change no function.
     - ``make xsim``, gate-level runs and equivalence at sign-off
   * - 44
     - With ``SE`` on ``test_mode``, ``test=reset_tclk`` raises ``test_mode`` with ``scan_en`` low and traffic running, as the reset bypass allows. Every gate then opens, the gated registers, which have no feedback mux, load in every cycle, and the received acknowledgments and ``fab_run_limit`` go back (10 of 11 runs passed).
     - high
     - ``SE`` follows ``scan_en``, which is high exactly in ``shift``. Every run passes.
     - ``test=reset_tclk``, every bench run, ``make scan-sim``
   * - 45
     - An APB access whose setup phase is sampled at the first ``pclk`` edge that sees ``presetn`` high completes with ``apb_pslverr``, because the slave marked every access phase under way during the internal reset, which holds one edge longer than the pin, as one that ran through the reset.
     - high
     - The slave marks only an access phase under way at two edges of the internal reset or more, since one under way at only its last edge follows a setup phase sampled at the first edge that sees the pin high. That first access is normal, and completes one cycle later than usual. The synchronizer's first stage feeds only its second, as the crossing rule asks (a first fix that read it failed the signoff command's crossing check in run release-9641ebe).
     - ``test=reset_edges``
   * - 46
     - ``fab_tx_ready``, ``fab_rx_valid``, every ``linkN_tx_valid`` and ``apb_pready`` are registered and see the internal reset one edge after it is asserted, so for one cycle they offer a transfer that the logic behind them, already in reset, then loses.
     - high
     - Each is masked at the top by the second synchronizer stage, a flip-flop, which is low in test mode. A transfer can complete at the first edge after the pin falls, and none from the second edge until the internal reset ends.
     - ``test=reset_edges``
