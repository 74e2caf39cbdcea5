Integration guide
#################

``etu`` is a flat, routed ASAP7 hard block of 191.376 x 306.202 um that you place four times on the chip, once per quadrant.
This guide tells you what to connect, how to clock and reset the block, and what the top must hold so that the block keeps its own timing and IR-drop margins.
Every figure names the run that measured it, and the runs are described in ``runs/``.
The views of release 1.2.1 come from the block of run rel-ac7ee24 and the ``make signoff`` runs on it (``runs/release-1.2.1.rst``), and were read as a top reads them in run handoff-ac7ee24.
Its pins and outline are those of release 1.2, 1.1 and 1.0; its RTL carries the reset mends, so its synthesis, placement, clock tree, hold buffers and every wire are new.
The clock insertion delays and input hold requirements below were read from release 1.2.1's views by ``scripts/integration_figures.py``; its ``tclk`` insertion is within 1 ps of release 1.2's at SS (mean arrival 321.4 against 320.7 ps), and its ``pclk`` insertion is 21.3 ps longer (95.0 against 73.7 ps), since each ``pclk`` leaf buffer now sits among its flip-flops at the end of a longer trunk, so a top integrated against release 1.2 must read them again.
The timing models of release 1.0 read more slack than the routed netlist, up to 96 ps at the ``tclk`` inputs at SS (``runs/handoff.rst``); those of release 1.1, 1.2 and 1.2.1 read the netlist's worst slack in every port group.
The block's own hold slack is +9.0, +6.0 and +1.9 ps at SS, TT and FF (run release-ac7ee24; release 1.2: +11.5, +6.7, +2.0), at SS and TT at a scan input inside the block, and at FF at ``link0_rx_data[11]``, an input held against its minimum input delay of 0 ps: a top that times the block flat and reads its internal hold a few picoseconds worse than the block alone must repair those paths or allow for it.

Views
=====

You build the hand-off views with ``make handoff``, which first builds the block to GDS if needed, and find them in ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``etu.gds``
     - the streamed layout with fill, fakeram macros as empty cells to be replaced by their layouts at the top
   * - ``etu.lef``
     - the abstract, with every occupied layer blocked over the block except the reserved M7 tracks
   * - ``etu.v``
     - the routed netlist without fill, decap and tap cells
   * - ``etu.spef``
     - parasitics of the routed block, with the cut resistances of the platform
   * - ``etu_func.sdc``, ``etu_shift.sdc``
     - the block's constraints of each mode, as the timer writes them after reading the source constraints
   * - ``etu_ss.lib``, ``etu_tt.lib``, ``etu_ff.lib``
     - timing models of mode ``func``, one corner each
   * - ``etu_shift_ss.lib``, ``etu_shift_ff.lib``
     - timing models of mode ``shift`` at SS and FF
   * - ``clock_layers.txt``, ``layout_checks.txt``
     - each clock net's routed wire by layer, and the checks of utilization, SLVT share, clock layers, padding and reserved tracks on the same routed block

Each timing model is written in a session that has only its own corner loaded, because with several corners loaded the fast model gets the slow corner's clock-to-output arcs.
The models are written from the hand-off SDC of their mode, with its derates, and count from the model's clock pin.
Their input arcs leave out the SDC's ``BUFx2_ASAP7_75t_L`` driver, which your top adds in front of the pin.
The SRAM timing inside the models rests on the fakeram macros' typical-only view, so the models are estimates.
``make handoff-trial`` reads the abstract and each model as a top would and compares the models with the routed netlist (``runs/handoff.rst``). It fails where a model reads more than 2 ps above the netlist in any port group.

Pins and layers
===============

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Placement
   * - west
     - ``fab_``
     - M4 and M6
     - middle 70% of the edge
   * - north
     - ``link0_``, ``link1_``
     - M3 and M5
     - each link above its own channel
   * - south
     - ``link2_``, ``link3_``
     - M3 and M5
     - each link below its own channel
   * - east
     - APB, ``tclk``, ``pclk``, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4
     - ``tclk`` and ``pclk`` at mid height
   * - over the core
     - ``VDD``, ``VSS``
     - M9
     - straps across the block

The block routes signals on M2 to M7 and never uses M8 or M9 for signals.
Every fourth M7 track over the block is kept free of shapes, so that you can route over the block on those tracks.
The abstract leaves each of them open in its M7 obstruction, 96 nm wide, which is a wire and its spacing on both sides.

Power
=====

The supplies are ``VDD`` and ``VSS``.
Their pins are the block's M9 straps, 1.6 um wide, in pairs of ``VDD`` and ``VSS`` 3.8 um apart, one pair every 10.8 um.
Inside the block they feed M8 straps, M6 and M5 strap pairs every 5.4 um, and M1 and M2 rails every 0.54 um, and the macros join the M5 straps through their M4 pins.
Connect every M9 strap of the block to the chip's grid from above, since the block's grid was analysed with a source on each of them.

The specification allows 2% of static IR drop per rail, and the drops of the levels add.
With every M9 strap held at the supply, the block's own worst drop is 1.15% on ``VDD``, at a hold buffer, and 1.44% on ``VSS``, at a ``tclk`` buffer of the clock tree (run release-ac7ee24).
So your grid must deliver the supply to the block's M9 straps within the rest of the budget, 0.85% on ``VDD`` and 0.56% on ``VSS`` if the chip allows 2% in all.

Clocks
======

``tclk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each other, and each has its own tree inside the block.
In mode ``shift`` both run at 100 MHz.
The block's port budgets count from the mean arrival of its own clock at its registers, so you must balance your clock at each port to that arrival.
Each model's insertion delay is the early and late arrival of its clock at the register that the port budgets count from, less the delay of the SDC's buffer on the clock port.
A top timed with ideal clocks takes the early one off at the outputs' min paths and at the input setup checks, and the late one at the outputs' max paths and at the input hold checks.
The table gives these insertion delays, the same register's arrival with the SDC's buffer, and the routed netlist's mean arrival at the registers, also with the buffer (views of release 1.2.1, mean arrival from run handoff-ac7ee24):

.. list-table:: Insertion delay in ps
   :header-rows: 1

   * - Clock
     - Corner
     - Model, early to late
     - Reference register, early to late
     - Netlist, mean arrival
   * - ``tclk``
     - SS
     - 266.3 to 305.7
     - 301.0 to 344.1
     - 321.4
   * - ``tclk``
     - TT
     - 200.5 to 229.8
     - 223.6 to 255.3
     - 238.4
   * - ``tclk``
     - FF
     - 162.8 to 186.2
     - 179.2 to 204.3
     - 191.0
   * - ``pclk``
     - SS
     - 71.2 to 84.1
     - 84.8 to 99.0
     - 95.0
   * - ``pclk``
     - TT
     - 52.3 to 61.2
     - 61.6 to 71.5
     - 70.1
   * - ``pclk``
     - FF
     - 41.8 to 48.5
     - 48.6 to 56.0
     - 56.2

Ports and timing
================

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (ps)
     - Output delay, max (ps)
   * - ``link0_`` to ``link3_``
     - ``tclk``
     - 400
     - 400
   * - ``fab_``
     - ``tclk``
     - 500
     - 500
   * - ``apb_``
     - ``pclk``
     - 4,500
     - 4,500
   * - ``scan_in``, ``scan_out`` of chains 0 to 14
     - ``tclk``
     - 500
     - 500
   * - ``scan_in``, ``scan_out`` of chain 15
     - ``pclk``
     - 4,500
     - 4,500

Every minimum delay is 0 ps.
Inputs are constrained as driven by a ``BUFx2_ASAP7_75t_L``, and outputs with a load of 2 fF.
In mode ``shift`` the scan ports have a 10 ns period and budgets of 5,000 ps.

A top that launches into the block from flops with less clock insertion than the block's must add the difference as hold on those paths.
The largest input hold requirements at the clock pin are:

.. list-table:: Largest input hold requirement at the clock pin in ps, from the models of release 1.2.1
   :header-rows: 1

   * - Ports
     - Clock
     - SS
     - TT
     - FF
   * - ``link0_`` to ``link3_``
     - ``tclk``
     - 276.9 (``link1_rx_valid``)
     - 211.3 (``link1_rx_valid``)
     - 177.1 (``link0_rx_data[11]``)
   * - ``fab_``
     - ``tclk``
     - 288.8 (``fab_tx_data[100]``)
     - 218.9 (``fab_tx_data[100]``)
     - 181.2 (``fab_tx_target[3]``)
   * - ``scan_in`` of chains 0 to 14
     - ``tclk``
     - 294.0 (``scan_in[4]``)
     - 220.0 (``scan_in[4]``)
     - 179.1 (``scan_in[4]``)
   * - ``apb_``
     - ``pclk``
     - 58.9 (``apb_penable``)
     - 46.5 (``apb_penable``)
     - 40.9 (``apb_penable``)
   * - ``scan_in[15]``
     - ``pclk``
     - -65.5 (``scan_in[15]``)
     - -42.3 (``scan_in[15]``)
     - -30.8 (``scan_in[15]``)

The hold arcs of ``scan_in[15]`` are negative, so any path into it from a ``pclk`` register meets them.
These come from the models' hold arcs, which hold the block's derates.
Like the port budgets, every input setup and hold arc also holds the reference register's spread between its early and late clock arrival, 43.1 ps for ``tclk`` and 14.2 ps for ``pclk`` at SS.
With a clock tree built in your top, that spread would be margin that the routed netlist does not need.

Timed in a top with ideal clocks, with the SDC's drivers and loads, every model reads the routed netlist's worst port slack in each port group, corner and mode, the same to 0.1 ps (run handoff-ac7ee24, handoff-e105a36 for release 1.2 and handoff-1fe3053 for release 1.1).
The models were not timed with other drivers or loads, or in a top with a built clock tree, so sign off the top against the netlist and SPEF where the margin is small.
Each output has a second clock-to-output group for its earliest path, which carries ``sdf_cond : "earliest"`` so that OpenSTA keeps both groups.
A timer that keeps only the later of the two times the output hold checks on the longest path, and so reads more hold slack at the outputs than the block has.

Resets
======

``tclk_rst_n`` and ``presetn`` are active low and asynchronous at the pins, and each is synchronized inside the block in its own domain.
A transfer at a port of that domain can still complete at the first clock edge after the pin falls, and none completes from the second edge until the internal reset ends, at the second edge that sees the pin high.
The ETU interface (Register access) gives the rules of APB accesses around ``presetn``.
Hold them for at least:

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``tclk_rst_n``
     - 64 ``tclk`` cycles, and longer than the one-way link latency outside the block
   * - ``presetn``
     - 4 ``pclk`` cycles
   * - both together
     - the longer of the two

The block samples ``CONFIG`` during a ``tclk`` reset, so a change of ``CONFIG`` takes effect at the next ``tclk_rst_n``.
Write ``CONFIG`` at least 8 ``tclk`` cycles before a ``tclk`` reset ends or after it ends, never in between (see the ETU interface, Requests that meet).
A ``presetn`` alone resets the registers and the APB interface while traffic runs on.
An APB access that needs the ``tclk`` domain while ``tclk_rst_n`` is asserted completes with ``apb_pslverr``.

Link start-up
=============

The four links of a chip start together after ``tclk_rst_n`` ends.
Each transmitter sends INIT words in every cycle, at least 64 of them, and starts its normal traffic once its receiver has taken the peer's INIT with the peer's seen bit set, or any good non-INIT word.
Release ``tclk_rst_n`` on every chip of the system in the same reset, since a reset of one chip alone raises ``ERROR.link_down`` at its running peers and stops those links until their own ``tclk_rst_n``.
A link whose peer is disabled in ``CONFIG.peer_enable`` sends nothing.

Test
====

Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1, and mode ``func`` holds both at 0.
``test_mode`` takes both reset pins past their synchronizers, so in capture the reset pins reach the flops' resets directly.
The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``:

.. list-table:: Scan chains, from ``make scan-sim`` in run release-ac7ee24
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 13
     - ``tclk``
     - 826
   * - 14
     - ``tclk``
     - 812
   * - 15
     - ``pclk``
     - 103

The scan flops have only an inverted output. Chains 0 to 14 pass their bits through uninverted, and chain 15 inverts them, as ``make scan-sim`` records for each chain.
No view times the change of ``scan_en`` between shift and capture, since both modes hold it constant, so time that path at the top.
