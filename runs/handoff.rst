Hand-off trials
###############

Trial handoff-eco-c1f6d8e
=========================

Run handoff-eco-c1f6d8e is ``make handoff-trial`` at commit c1f6d8e on the hand-off views that ``make signoff`` wrote for the block of run eco-c1f6d8e, the block of sign-off run signoff-c1f6d8e.
It read every view, found the abstract in agreement with ``doc/interface.rst`` (56 ports, 1,205 pins, 748 of 2,991 M7 tracks open), and compared each model with the routed netlist as the first trial below describes.

.. list-table:: Worst port slack in ps, model / netlist, mode func
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS
     - 103.7 / 7.7
     - 50.9 / 34.1
     - 247.8 / 207.5
     - 113.0 / 83.0
   * - TT
     - 197.6 / 127.1
     - 31.9 / 19.2
     - 340.2 / 313.4
     - 76.0 / 53.1
   * - FF
     - 244.3 / 188.6
     - 20.3 / 10.0
     - 371.3 / 348.4
     - 54.4 / 34.8

As before, every model reads more slack than the netlist: at SS 72 to 96 ps on the ``tclk`` inputs, 21 to 52 ps on the outputs and 6 to 44 ps on the APB ports, and at FF 46 to 56 ps on the ``tclk`` inputs.
The worst input setup at SS is ``fab_rx_ready`` with 7.7 ps in the netlist.
The modes ``shift`` at SS and FF give the same hold slacks as ``func``, and setup slacks set by their 10 ns period.

Lines from the log::

    handoff-trial: model insertion of tclk 260.1 to 325.0 ps
    handoff-trial: netlist mean arrival of tclk 333.7 ps
    func  SS     fabric in  setup     103.7       7.7      +96.0
    func  FF     scan   in  hold       60.7      14.9      +45.8
    handoff-trial: every view read

The insertion delays of every clock and corner and the largest input hold requirements read from these models are in ``doc/integration.rst``.
What the first trial did not try was not tried here either.

Trial handoff-eco-1e6c93d
=========================

Run handoff-eco-1e6c93d is ``make handoff-trial`` from the working tree of d7e041b, on a copy of the hand-off views of the block of run eco-1e6c93d, the block that passed sign-off in signoff-74c1684.
The GDS, abstract, netlist, SPEF, both SDC files and the functional models are those that ``make handoff`` wrote from the ``6_final`` database of that block, with ``flow/views.tcl`` as of 7c6db60.
The shift models at SS and FF were written from the same database and SPEF by the ``flow/views.tcl`` that adds them, one session a corner, in 101 and 94 seconds with four threads.
The functional model at SS, written again in the same way, came out byte for byte the same as the one handed off.
The trial took 7 minutes 43 seconds on a shared machine, of which the abstract took 4 seconds, each model about 12 seconds and each netlist session 80 to 90 seconds, with at most 1.1 GB in use.

Abstract
--------

The abstract and the kit's technology LEF were read into a fresh OpenROAD session with a wrapper netlist, written from the port declarations of ``etu.v``.
The block was placed at (20.032, 20.000) um in a die of 231.440 x 346.202 um, on the M7 pitch, so that its tracks line up with those of the top.
All 56 ports of the interface tables were found with their widths and directions, and each of the 1,203 signal pins lies on its documented edge.
Fabric pins are on M4 and M6, link pins on M3 and M5, and the supplies on M9, as the integration notes state.
The east pins (APB, clocks, resets and test) are all on M4, which the documents do not state.
Of the top's 2,991 M7 tracks over the block, 748 are open to a 32 nm wire with its spacing, every 0.256 um from 0.016 um in the block, which is the count of reserved tracks in the layout check.

Lines from the log::

    handoff-trial: abstract etu is 191.376 x 306.202 um with 1205 pins
    handoff-trial: fab_rx_data      out  256 pins on west  M4 M6
    handoff-trial: 748 of 2991 M7 tracks over the block are open to a 0.032 um wire with its spacing
    handoff-trial: the abstract agrees with the documents

Timing models
-------------

Each model was read by ``sta`` into the wrapper, whose ports carry the source constraints of the mode: port budgets, BUFx2 drivers, 2 fF loads, derates and exceptions.
The wrapper's clocks stay ideal, as in a top before its own clock tree, and the model's own arcs are not derated again, because they already hold the block's derates.
The netlist was read with ``etu.spef`` and the written SDC of the same mode, in a session of its own at the same corner.
The table gives the worst slack from input ports to registers and from registers to output ports over the link, fabric, APB and scan ports, as model against netlist.
In mode shift the scan ports have a 10 ns period and 5,000 ps budgets, and the hold slacks equal those of mode func, because the shift models have the same arcs at every port but the resets.

.. list-table:: Worst port slack in ps, model / netlist
   :header-rows: 1

   * - Mode and corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - func, SS
     - 105.1 / 12.4
     - 52.2 / 33.8
     - 245.6 / 202.2
     - 112.7 / 82.8
   * - func, TT
     - 196.3 / 128.7
     - 33.3 / 19.0
     - 321.0 / 291.4
     - 75.9 / 52.8
   * - func, FF
     - 243.6 / 190.5
     - 21.7 / 9.7
     - 362.6 / 337.2
     - 54.3 / 34.5
   * - shift, SS
     - 4,763.4 / 4,683.2
     - 52.2 / 33.8
     - 4,784.8 / 4,747.3
     - 112.7 / 82.8
   * - shift, FF
     - 4,828.3 / 4,776.9
     - 21.7 / 9.7
     - 4,869.6 / 4,844.4
     - 54.3 / 34.5

Every model reads more slack than the netlist, in every port group and check.
At SS the difference is 75 to 93 ps on the ``tclk`` inputs, 21 to 49 ps on the outputs and 8 to 44 ps on the APB ports, and at FF it is 47 to 53 ps on the ``tclk`` inputs and 11 to 29 ps on the outputs.
Most of it comes from where the timer puts the model's clock.
With ideal clocks, OpenSTA moves the model's clock pin early by the model's insertion delay, the smallest (259.3 ps for ``tclk`` at SS) in a setup check and the largest (324.0 ps) in a hold check.
The block's budgets count from the register nearest the mean arrival (333.9 ps at SS), so each check lands on the favourable end of the tree's spread.
The worst link hold at SS (``link2_rx_valid``, 78.3 ps apart) splits into about 56.5 ps from the insertion (324.0 ps against the early arrival of 267.5 ps at the reference register, without the buffer on the clock port), 15.9 ps from the model's hold arc (205.4 ps against the 221.3 ps that the netlist requires at the pin), and 5.7 ps from the BUFx2 that the SDC puts on ``tclk`` and ``pclk``.
The model is written without driving cells and leaves that buffer out, and the netlist read again by hand without it on the clock ports gives 40.3 ps.
The cause of the 15.9 ps in the hold arc was not traced.
A top that times these models with ideal clocks therefore sees 25 to 93 ps more margin at the ``tclk`` ports than the block has, the most at SS on the inputs.

Lines from the logs::

    handoff-trial: model insertion of tclk 259.3 to 324.0 ps
    handoff-trial: netlist mean arrival of tclk 333.9 ps
    func  SS     link   in  hold      112.9      34.6      +78.3
    func  SS     reset  in  setup    1216.0     923.3     +292.7

The resets are left out of the table.
Their bound is a ``set_max_delay`` that ignores clock latency, while the model turns it into a setup arc against the clock that already holds the capture insertion, so the model reads 185 to 319 ps more.

The written SDC fixes the reference register that its SS session chose.
At FF the netlist with the handed-off ``etu_func.sdc`` reads 11.0 ps as the worst scan-input hold, while the source constraints read by hand in a session at FF, which picks its reference register at FF, give 7.6 ps, close to the 7.8 ps of signoff-74c1684.
So at FF the written SDC gives the scan inputs about 3 ps more hold slack than the block's own constraints do.

Each netlist session reports 1,346 unannotated drivers: 1,212 clock dummy loads, 132 unused SRAM read bits, and ``apb_paddr[1:0]``.
None of them drives a net, so no loaded net lacks parasitics.

The SRAM timing inside the models rests on the fakeram macros' typical-only view, so the model figures are estimates.

Not tried
---------

* The GDS was not read or merged into a top, and its fakeram macros are empty cells.
* Nothing was routed over the block. The M7 result compares a wire and its spacing with the obstruction.
* No top with a built clock tree was timed, where the timer takes no insertion delay off the model's clock pin.
* The models were read only at the SDC's 2 fF loads and BUFx2 drivers. Their clock pins have no slew index, so the slew of the top's clock at the pin is not modelled.
* Mode shift has no TT model.
* No view times a change of ``scan_en``, since both modes hold it constant.
