ETU interface
#############

The ``etu`` block has one functional clock for traffic (``tclk``, 1.0 GHz) and one for registers (``pclk``, 100 MHz).
Every port is registered inside the block.
All ports but the APB group, the clocks, the resets and the test group are synchronous to ``tclk``.
The behaviour behind the ports is given in the ETU specification.

Ports
=====

.. list-table:: Clocks, resets and test (east edge)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``tclk``
     - in
     - 1
     - transport clock, 1.0 GHz
   * - ``pclk``
     - in
     - 1
     - register clock, 100 MHz, asynchronous to ``tclk``
   * - ``tclk_rst_n``
     - in
     - 1
     - reset of the ``tclk`` domain, active low, asynchronous at the pin, at least 64 ``tclk`` cycles
   * - ``presetn``
     - in
     - 1
     - reset of the ``pclk`` domain, active low, asynchronous at the pin, at least 4 ``pclk`` cycles
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in ``func`` mode
   * - ``test_mode``
     - in
     - 1
     - bypasses both reset synchronizers, low in ``func`` mode
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - scan chain outputs, low until scan is inserted

.. list-table:: Fabric outbound (west edge)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``fab_tx_valid``
     - in
     - 1
     - the fabric offers a transfer
   * - ``fab_tx_ready``
     - out
     - 1
     - the tagger takes the transfer in this cycle
   * - ``fab_tx_frame``
     - in
     - 1
     - the transfer carries a frame; low for an end with no frame
   * - ``fab_tx_end``
     - in
     - 1
     - the transfer ends the fabric's current step, after its frame if it carries one
   * - ``fab_tx_data``
     - in
     - 256
     - frame data
   * - ``fab_tx_peer``
     - in
     - 2
     - destination peer, which is also the link number
   * - ``fab_tx_target``
     - in
     - 8
     - target within the peer, carried in the trailer

.. list-table:: Fabric inbound and window (west edge)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``fab_rx_valid``
     - out
     - 1
     - the merge offers a transfer
   * - ``fab_rx_ready``
     - in
     - 1
     - the fabric takes the transfer in this cycle
   * - ``fab_rx_frame``
     - out
     - 1
     - the transfer carries a frame; low for an end with no frame
   * - ``fab_rx_end``
     - out
     - 1
     - the transfer ends step ``fab_rx_step``, after its frame if it carries one
   * - ``fab_rx_data``
     - out
     - 256
     - frame data
   * - ``fab_rx_peer``
     - out
     - 2
     - the peer that sent the frame
   * - ``fab_rx_target``
     - out
     - 8
     - target from the trailer
   * - ``fab_rx_step``
     - out
     - 8
     - step of the frame or of the end
   * - ``fab_run_limit``
     - out
     - 8
     - last step that the fabric may run, ``base + WINDOW_DEPTH - 1``; ``WINDOW_DEPTH - 1`` after reset

.. list-table:: Link ``N``, for ``N`` from 0 to 3 (links 0 and 1 north, links 2 and 3 south)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``linkN_tx_data``
     - out
     - 64
     - transmitted word
   * - ``linkN_tx_valid``
     - out
     - 1
     - the word is valid
   * - ``linkN_tx_ctrl``
     - out
     - 1
     - the word is a control word
   * - ``linkN_rx_data``
     - in
     - 64
     - received word
   * - ``linkN_rx_valid``
     - in
     - 1
     - the word is valid
   * - ``linkN_rx_ctrl``
     - in
     - 1
     - the word is a control word

.. list-table:: APB (east edge, ``pclk``)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - select
   * - ``apb_penable``
     - in
     - 1
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - write
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid while ``apb_pready`` is high in a read
   * - ``apb_pready``
     - out
     - 1
     - the access completes in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - the access failed, valid while ``apb_pready`` is high

The fabric ports are valid/ready ports.
A transfer takes place in a cycle in which valid and ready are both high.
The side that drives valid must hold its payload until the transfer, and must not drop valid before it.
``fab_tx_ready`` does not depend on ``fab_tx_valid`` in the same cycle.

Register access
===============

The APB slave follows the APB protocol with wait states.
An access to a ``pclk`` register completes in the second cycle of its access phase.
An access to a ``tclk`` register crosses to ``tclk`` and back through a request and acknowledge handshake, and completes in the sixth cycle of its access phase when no reset intervenes.
Only one access is in flight at a time, because APB has no overlap.

An access completes with ``apb_pslverr`` high when its address is not in the table below, when it writes a read-only register, when ``presetn`` is asserted or was asserted while the access was in flight, or when it needs the ``tclk`` half and ``tclk_rst_n`` is asserted or was asserted while it was in flight.
An access that fails for its address or for a read-only register changes nothing.
A write to a ``tclk`` register that spans a reset may or may not take effect.
An access whose setup phase is sampled while ``presetn`` is asserted, or whose access phase runs on through ``presetn``, completes with ``apb_pslverr`` once the reset ends.
An access whose setup phase is sampled at the first ``pclk`` edge that sees ``presetn`` high, or later, is a normal access.
One whose setup phase is sampled at that first edge completes one cycle later than usual, in the third cycle of its access phase for a ``pclk`` register and in the seventh for a ``tclk`` register, because the internal reset still holds at the next edge.
A ``tclk`` register access takes effect in the ``tclk`` domain at one clock edge.
That edge comes at least three ``pclk`` cycles before the access completes, because the acknowledgment crosses back through a synchronizer and the read data is registered in the ``pclk`` half.
A read returns the value that the register holds at that edge, even when the register changes later in the access.
If a ``tclk`` reset begins after that edge, while the acknowledgment is still crossing back, the access may complete normally, with the value read at that edge, because the ``pclk`` half sees the reset only through a synchronizer two ``pclk`` cycles later.
A read that fails returns zero.
An access to a ``tclk`` register while ``tclk_rst_n`` is asserted completes with ``apb_pslverr`` within 8 ``pclk`` cycles.
The ``pclk`` half sees the end of a ``tclk`` reset through a synchronizer, so an access that starts while the crossing is still in reset waits up to 4 ``pclk`` cycles for it before it fails.
An access can still complete at the first ``pclk`` edge after ``presetn`` falls.
From the second edge until the internal reset ends, at the second edge that sees ``presetn`` high, ``apb_pready`` is low.
After an access that spanned a reset, ``apb_pready`` stays low until both halves of the crossing are idle again.

Registers
=========

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - pclk
     - RO
     - 0x45540001
     - block identifier
   * - 0x004
     - ``CONFIG``
     - pclk
     - RW
     - 0x0000000F
     - bits 3:0 ``peer_enable``, one bit per peer; bits 31:4 read as zero
   * - 0x008
     - ``SCRATCH``
     - pclk
     - RW
     - 0x00000000
     - free for software
   * - 0x00C
     - ``PARAMS``
     - pclk
     - RO
     - ``WINDOW_DEPTH``
     - bits 7:0 ``WINDOW_DEPTH``
   * - 0x100
     - ``STATUS``
     - tclk
     - RO
     - 0x00000000
     - bits 7:0 the step that the tagger stamps (at most two steps behind the ends taken at the fabric port), 15:8 merge current step, 23:16 window base, 27:24 ``seen`` per link, 31:28 ``running`` per link
   * - 0x104
     - ``ERROR``
     - tclk
     - RW1C
     - 0x00000000
     - bits 3:0 ``link_down`` per link, 4 ``step_overflow``, 5 ``disabled_peer``, 6 ``scoreboard``; writing a one clears the bit
   * - 0x110 + 4N
     - ``LINK_STATUS``
     - tclk
     - RO
     - 0xFFFF0000
     - bits 7:0 next new sequence number sent, 15:8 accepted count, 23:16 received acknowledgment sent to the peer, 31:24 the peer's delivered acknowledgment
   * - 0x120 + 4N
     - ``LINK_ERRORS``
     - tclk
     - RO
     - 0x00000000
     - bits 15:0 rejected frames, 31:16 dropped control words and NAKs; both saturate at 0xFFFF

``LINK_STATUS`` reads 0xFFFF0000 right after reset, because sequence and accepted counts are 0 and both acknowledgments are 255.
``ERROR.link_down`` is set when the link goes down, and stays clear after a write of one although the link stays down until the next ``tclk`` reset.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A hardware error event and a write of one to the same ``ERROR`` bit in one cycle
     - the bit stays set, so no event is lost
   * - An APB write of ``CONFIG`` while ``tclk_rst_n`` is asserted
     - the write completes, and ``CONFIG`` changes one ``pclk`` cycle before the write completes. The ``tclk`` domain takes the new value if ``CONFIG`` changes at least 8 ``tclk`` cycles before the reset ends, and keeps the old one if it changes after the reset ends. Don't write ``CONFIG`` in between, because such a write can be taken for some peers and not for others.
   * - A retention write and a transmitter read in the same bank
     - the write goes first, and the read waits
   * - Two or more transmitter reads in one cycle
     - round-robin among those whose bank differs from the write's
   * - A reorder write and a merge read of the same reorder buffer
     - the write goes first, and the merge retries the next cycle
   * - Frames of the current step at several reorder buffers
     - round-robin within each band, then between the bands; the order between peers is free, the order within one peer is the order of arrival
   * - A frame and a step end at the fabric inbound port
     - the end rides on the step's last frame when every peer's closing word or frame reached the block at least 3 cycles before the trailer of that last frame, never when one arrives after the frame is offered at the fabric port, and either way in between. Otherwise it follows as a transfer with ``fab_rx_frame`` low
   * - A NAK from the peer and a NAK request of the own receiver at one word boundary
     - the REPLAY goes first, then its UPDATE, then the NAK
   * - A good frame of a step and an inbound count decrement of the same cell in one cycle
     - both take effect, so the count is unchanged
   * - An APB access while another is in flight
     - not possible on APB; the slave holds ``apb_pready`` low until the first completes
