Integration notes
#################

``etu`` is delivered as a flat, routed ASAP7 hard block of 191.376 x 306.202 um.
You build its hand-off views with ``make handoff``, which first builds the block to GDS if needed, and find them in ``build/handoff``:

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
     - each clock net's routed wire by layer, and the checks of utilization, SLVT share, clock layers, padding and reserved tracks, copied by ``make signoff`` from its own checks

Each timing model is written in a session that has only its own corner loaded, because with several corners loaded the fast model gets the slow corner's clock-to-output arcs.
The models are written from the functional constraints without their driving cell, since the model would otherwise count that cell into every input arc.
The SRAM timing inside the models rests on the fakeram macros' typical-only view, so the models are estimates.

The shift models are written in the same way from the shift constraints, which hold ``scan_en`` and ``test_mode`` high, and serve the top's timing of its scan shift paths through ``scan_in`` and ``scan_out``.
Their arcs at the scan ports are the same as in the functional models, because the kit's scan flops check both data inputs whatever ``scan_en`` holds, so the shift period and budgets come only from the constraints that you read at the top.
They differ at the resets, which ``test_mode`` takes past the synchronizers, so ``tclk_rst_n`` and ``presetn`` have arcs to both clocks.
Every model holds ``scan_en`` and ``test_mode`` constant and has no arc on them, so no view times a change of ``scan_en`` between shift and capture.
``make handoff-trial`` reads the abstract and each model as a top would and compares the models with the routed netlist (``runs/handoff.rst``).

Pins and layers
===============

Fabric pins sit on M4 and M6 in the middle 70% of the west edge.
Link pins sit on M3 and M5, links 0 and 1 on the north edge and links 2 and 3 on the south edge, each above or below its own channel.
APB, clocks, resets and test pins are on the east edge, with ``tclk`` and ``pclk`` at mid height.
The block routes signals on M2 to M7 and never uses M8 or M9 for signals.
Every fourth M7 track over the block is kept free of shapes, so that the top can route over the block on those tracks.
The abstract leaves each of them open in its M7 obstruction, 96 nm wide, which is a wire and its spacing on both sides.

Power
=====

The block's supplies are ``VDD`` and ``VSS``, with pins on M9 straps.
The grid uses M1 and M2 rails, M5 and M6 straps and M8 and M9 straps, and its static drop stays within 2% per rail when fed over the M9 straps.
You must connect every M9 strap of the block to the chip's grid.

Clocks and port timing
======================

``tclk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, each with its own tree inside the block.
The block's port budgets count from the mean arrival of its own clock at its registers, so the top must balance its clock to that arrival:

.. list-table::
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
Since the budgets count from the clock at the registers, the timing models put the block's clock insertion delay into the port checks.
In run eco-1e6c93d the models give ``tclk`` an insertion delay of 282 to 351 ps at SS and 172 to 219 ps at FF, and the largest input hold requirements at the ``tclk`` pin are 214 ps at SS and 145 ps at FF (scan inputs), 206 ps at SS for the fabric (``fab_tx_data[164]``) and 205 ps at SS for the links (``link2_rx_valid``).
A top that clocks its launching flops from the same source as ``tclk`` with less insertion delay than the block must add that hold on these paths.
Inputs are constrained as driven by a ``BUFx2_ASAP7_75t_L``, and outputs with a load of 2 fF.
``tclk_rst_n`` and ``presetn`` are asynchronous at the pins and are synchronized inside the block.

Test
====

Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1, and mode ``func`` holds both at 0.
The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on ``tclk`` and chain 15 on ``pclk``, each with at most 1,000 flops.
The scan flops have only an inverted output, so a chain inverts the bits that you shift through it an odd or even number of times, as ``make scan-sim`` records for each chain.
