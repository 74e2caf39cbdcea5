ETU units
#########

This document gives the ports of each unit of ``etu`` and the timing between them.
Every unit runs on ``tclk`` with the synchronous, active-high reset ``rst`` from ``etu_reset_sync``, except ``etu_regs`` and the ``pclk`` half of ``etu_cdc``.
Arrays of four (one per peer and link) are packed vectors, with peer ``p`` in bits ``[8p+7:8p]`` for 8-bit values and ``[256p+255:256p]`` for frames.
Shared types, word types and the CRC functions are in ``etu_pkg``.

Hierarchy
=========

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
   * - ``u_tclk_reset``, ``u_pclk_reset``
     - ``etu_reset_sync``
   * - ``u_regs``
     - ``etu_regs``
   * - ``u_cdc``
     - ``etu_cdc``
   * - ``u_tagger``
     - ``etu_tagger``
   * - ``u_retention``
     - ``etu_retention``, with ``g_bank[b].u_data_lo``, ``g_bank[b].u_data_hi`` (``etu_sram_256x128``) and ``g_bank[b].u_header`` (``etu_sram_256x34``)
   * - ``g_link[n].u_link_tx``
     - ``etu_link_tx``
   * - ``g_link[n].u_link_rx``
     - ``etu_link_rx``
   * - ``g_link[n].u_reorder``
     - ``etu_reorder``, with ``u_data_lo``, ``u_data_hi`` (``etu_sram_256x128``) and ``u_tags`` (``etu_sram_256x32``)
   * - ``u_merge``
     - ``etu_merge``
   * - ``u_barrier``
     - ``etu_barrier``

Each SRAM wrapper instantiates its macro as ``u_macro``.
``etu_clock_gate`` instantiates ``ICGx1_ASAP7_75t_R`` with ``SE`` tied to ``test_mode``, and no unit uses it.
``etu_sync`` is two flip-flops, named ``stage1_q`` and ``stage2_q``.

etu_tagger
==========

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``fab_tx_*``
     - in/out
     -
     - the fabric outbound port
   * - ``peer_enable``
     - in
     - 4
     - sampled configuration
   * - ``retire_step``
     - in
     - 8
     - oldest step that the barrier has not retired
   * - ``free_seq``
     - in
     - 4 x 8
     - oldest held sequence number per peer
   * - ``wr_valid``, ``wr_peer``, ``wr_seq``, ``wr_data``, ``wr_step``, ``wr_target``
     - out
     - 1, 2, 8, 256, 8, 8
     - retention write, always taken by ``etu_retention`` in the same cycle
   * - ``written``
     - out
     - 4 x 8
     - frames written per peer, the next sequence number to write; it moves in the cycle after ``wr_valid``
   * - ``closed_step``
     - out
     - 8
     - last step whose end has passed the write queue; it moves together with ``written``
   * - ``tx_step``
     - out
     - 8
     - the step that the tagger stamps now
   * - ``sb_inc_valid``, ``sb_inc_peer``, ``sb_inc_step``
     - out
     - 1, 2, 8
     - outbound scoreboard increment, with ``wr_valid``
   * - ``err_step_overflow``, ``err_disabled_peer``
     - out
     - 1 each
     - one-cycle error events

The ingress skid register keeps ``fab_tx_ready`` a register output.
A transfer whose step lies outside the window, or whose peer's region is full, waits in the skid register, and ``fab_tx_ready`` falls.

etu_retention
=============

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``wr_*``
     - in
     -
     - the write from the tagger
   * - ``rd_req``, ``rd_seq``
     - in
     - 4, 4 x 8
     - read requests of the transmitters; a request is held until granted
   * - ``rd_grant``
     - out
     - 4
     - the request is taken in this cycle, at most one bit set
   * - ``rd_valid``
     - out
     - 4
     - three cycles after the grant: the read data is for this transmitter
   * - ``rd_data``, ``rd_step``, ``rd_target``
     - out
     - 256, 8, 8
     - read data and header, from a register, shared by the four transmitters

etu_link_tx
===========

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``enable``
     - in
     - 1
     - the peer is enabled; a disabled link sends nothing
   * - ``tx_data``, ``tx_valid``, ``tx_ctrl``
     - out
     - 64, 1, 1
     - the link port, from registers
   * - ``written``, ``closed_step``
     - in
     - 8, 8
     - from the tagger, this peer's count
   * - ``free_seq``
     - in
     - 8
     - oldest held frame, from the barrier
   * - ``rd_req``, ``rd_seq``, ``rd_grant``, ``rd_valid``, ``rd_data``, ``rd_step``, ``rd_target``
     - out/in
     -
     - the retention read port of this link
   * - ``seen``, ``running``, ``link_down``
     - in
     - 1 each
     - start-up state from the link's receiver
   * - ``nak_req``, ``nak_seq``
     - in
     - 1, 8
     - the receiver asks for NAK(``nak_seq``); a one-cycle pulse
   * - ``peer_nak_valid``, ``peer_nak_seq``
     - in
     - 1, 8
     - a good NAK arrived from the peer; a one-cycle pulse
   * - ``peer_recv_ack``
     - in
     - 8
     - the peer's received acknowledgment
   * - ``rx_closed``
     - in
     - 8
     - the received acknowledgment to send to the peer
   * - ``delivered``
     - in
     - 8
     - the merge's delivered step
   * - ``credit_valid``, ``credit_count``
     - in
     - 1, 8
     - credits returned by a retired row
   * - ``sent_seq``
     - out
     - 8
     - the next new sequence number
   * - ``err_nak``
     - out
     - 1
     - a NAK outside the held frames was dropped

etu_link_rx
===========

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``enable``
     - in
     - 1
     - the peer is enabled; a disabled link ignores every word
   * - ``WINDOW_DEPTH``
     - parameter
     -
     - window depth, for the window check
   * - ``rx_data``, ``rx_valid``, ``rx_ctrl``
     - in
     - 64, 1, 1
     - the link port
   * - ``cur_step``
     - in
     - 8
     - the merge's current step, for the window check
   * - ``rw_valid``, ``rw_slot``, ``rw_data``, ``rw_step``, ``rw_target``
     - out
     - 1, 8, 256, 8, 8
     - reorder write
   * - ``inc_valid``, ``inc_step``
     - out
     - 1, 8
     - inbound scoreboard increment, with ``rw_valid``
   * - ``seen``, ``running``, ``link_down``
     - out
     - 1 each
     - start-up state
   * - ``nak_req``, ``nak_seq``
     - out
     - 1, 8
     - NAK request to the transmitter
   * - ``peer_nak_valid``, ``peer_nak_seq``
     - out
     - 1, 8
     - a good NAK from the peer
   * - ``peer_recv_ack``, ``peer_deliv_ack``
     - out
     - 8, 8
     - the peer's acknowledgments, registers, 255 after reset
   * - ``rx_closed``
     - out
     - 8
     - the last step of the peer received in full, 255 after reset
   * - ``accepted``
     - out
     - 8
     - accepted count
   * - ``err_frame``, ``err_word``
     - out
     - 1 each
     - a rejected frame, a dropped control word

``peer_deliv_ack`` and ``peer_recv_ack`` are updated at the clock edge after the trailer or control word leaves the port register, which is the second edge after it is at the port.

etu_reorder
===========

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``wr_valid``, ``wr_slot``, ``wr_data``, ``wr_step``, ``wr_target``
     - in
     - 1, 8, 256, 8, 8
     - write from the receiver
   * - ``rd_req``, ``rd_slot``
     - in
     - 1, 8
     - read from the merge
   * - ``rd_grant``
     - out
     - 1
     - ``rd_req`` and no write in this cycle
   * - ``rd_data``, ``rd_step``, ``rd_target``
     - out
     - 256, 8, 8
     - the macro outputs, valid in the cycle after a grant

etu_merge
=========

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``peer_enable``
     - in
     - 4
     - sampled configuration
   * - ``cnt``
     - in
     - 4 x 8
     - inbound counts of the current step, from the barrier
   * - ``rx_closed``
     - in
     - 4 x 8
     - received acknowledgments of the four receivers
   * - ``dec_valid``
     - out
     - 4
     - a frame of the current step was issued from link ``p``
   * - ``rd_req``, ``rd_slot``, ``rd_grant``, ``rd_data``, ``rd_step``, ``rd_target``
     - out/in
     -
     - the four reorder read ports
   * - ``fab_rx_*``
     - out/in
     -
     - the fabric inbound port
   * - ``cur_step``, ``delivered``
     - out
     - 8, 8
     - current step, and the last ended step (255 after reset)
   * - ``step_end``
     - out
     - 1
     - the current step ended in this cycle

etu_barrier
===========

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``peer_enable``
     - in
     - 4
     - sampled configuration
   * - ``sb_inc_valid``, ``sb_inc_peer``, ``sb_inc_step``
     - in
     - 1, 2, 8
     - outbound increment from the tagger
   * - ``in_inc_valid``, ``in_inc_step``
     - in
     - 4, 4 x 8
     - inbound increments from the receivers
   * - ``dec_valid``, ``cur_step``, ``step_end``, ``delivered``
     - in
     -
     - from the merge
   * - ``cnt``
     - out
     - 4 x 8
     - inbound counts of the current step; the row follows ``cur_step`` in the cycle after ``step_end``
   * - ``peer_recv_ack``, ``peer_deliv_ack``
     - in
     - 4 x 8 each
     - from the receivers
   * - ``base``, ``retire_step``
     - out
     - 8, 8
     - window base and retirement pointer
   * - ``fab_run_limit``
     - out
     - 8
     - the port, from a register
   * - ``credit_valid``, ``credit_count``
     - out
     - 4, 4 x 8
     - credits of the row being retired, per peer
   * - ``free_seq``
     - out
     - 4 x 8
     - oldest held sequence number per peer
   * - ``err_scoreboard``
     - out
     - 1
     - a row had a count left at its step end

etu_regs and etu_cdc
====================

``etu_regs`` is the APB slave.
It holds ``ID``, ``CONFIG``, ``SCRATCH`` and ``PARAMS``, and passes every other address to ``etu_cdc`` as a request with address, write flag and write data.
``etu_cdc`` holds the ``tclk`` registers ``ERROR`` and ``LINK_ERRORS`` with their event inputs, reads ``STATUS`` and ``LINK_STATUS`` from status inputs, and samples ``CONFIG`` into ``tclk`` through ``etu_sync`` while ``rst`` is asserted.
The request and its acknowledgment are levels (four-phase), each through an ``etu_sync``, and the address, write data and read data are held stable while they cross.
