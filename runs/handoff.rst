Hand-off trials
###############

Trial handoff-models-82b34d1
============================

Run handoff-models-82b34d1 is ``make handoff-trial`` from the working tree of 82b34d1, on the hand-off views of release 1.0 (the block of run signoff-2c637af).
The comparison now fails wherever a model reads more than 2 ps above the routed netlist in a port group, or has no path where the netlist has one.
It was run twice: once on the release's own models, and once on the views that ``make handoff`` wrote again from the release's ``6_final`` database with the changed ``flow/views.tcl`` and the new ``flow/timing_model.tcl``.
That ``make handoff`` took 11:00 with four threads and at most 1.5 GB in use, and its five models came out byte for byte the same as those of the model sessions run by hand beforehand.
Its netlist, abstract and SPEF equal the release's apart from the SPEF's date, and its SDC files hold the same lines in another order.
The trials took 5:55 and 8:08 on a shared machine.

On the release's models the trial failed at every corner and mode, in all 17 timed port groups.
On the new models every port group reads the netlist's worst slack, the same to the 0.1 ps that the trial prints, so its timing passes.
The abstract step failed in both trials, because the pin layers in ``doc/integration.rst`` now sit in a table, and ``scripts/handoff_trial.tcl`` looked for the sentences that held them before.
That failure has nothing to do with the models, and the step now reads the table (Abstract step, below).

.. list-table:: Worst port slack in ps, model before / netlist / model after
   :header-rows: 1

   * - Ports
     - Check
     - func, SS
     - func, TT
     - func, FF
     - shift, SS
     - shift, FF
   * - Link inputs
     - setup
     - 406.2 / 323.0 / 323.0
     - 468.2 / 405.7 / 405.7
     - 497.1 / 447.6 / 447.6
     - 9,406.2 / 9,323.0 / 9,323.0
     - 9,497.1 / 9,447.6 / 9,447.6
   * - Link inputs
     - hold
     - 113.7 / 38.4 / 38.4
     - 83.3 / 26.3 / 26.3
     - 63.9 / 16.7 / 16.7
     - 113.7 / 38.4 / 38.4
     - 63.9 / 16.7 / 16.7
   * - Link outputs
     - setup
     - 247.8 / 207.5 / 207.5
     - 350.2 / 319.3 / 319.3
     - 405.7 / 379.9 / 379.9
     - 9,247.8 / 9,207.5 / 9,207.5
     - 9,405.7 / 9,379.9 / 9,379.9
   * - Link outputs
     - hold
     - 135.3 / 85.4 / 85.4
     - 93.7 / 55.9 / 55.9
     - 68.5 / 38.2 / 38.2
     - 135.3 / 85.4 / 85.4
     - 68.5 / 38.2 / 38.2
   * - Fabric inputs
     - setup
     - 103.7 / 7.7 / 7.7
     - 197.6 / 127.1 / 127.1
     - 244.3 / 188.6 / 188.6
     - 9,103.7 / 9,007.7 / 9,007.7
     - 9,244.3 / 9,188.6 / 9,188.6
   * - Fabric inputs
     - hold
     - 118.6 / 46.4 / 46.4
     - 83.2 / 28.1 / 28.1
     - 61.9 / 15.8 / 15.8
     - 118.6 / 46.4 / 46.4
     - 61.9 / 15.8 / 15.8
   * - Fabric outputs
     - setup
     - 267.7 / 233.9 / 233.9
     - 341.6 / 315.5 / 315.5
     - 377.1 / 354.1 / 354.1
     - 9,267.7 / 9,233.9 / 9,233.9
     - 9,377.1 / 9,354.1 / 9,354.1
   * - Fabric outputs
     - hold
     - 135.4 / 83.0 / 83.0
     - 92.4 / 53.1 / 53.1
     - 66.0 / 34.8 / 34.8
     - 135.4 / 83.0 / 83.0
     - 66.0 / 34.8 / 34.8
   * - APB inputs
     - setup
     - 4,900.9 / 4,856.5 / 4,856.5
     - 5,062.9 / 5,030.5 / 5,030.5
     - 5,154.3 / 5,128.8 / 5,128.8
     - 4,900.9 / 4,856.5 / 4,856.5
     - 5,154.3 / 5,128.8 / 5,128.8
   * - APB inputs
     - hold
     - 50.9 / 34.1 / 34.1
     - 31.9 / 19.2 / 19.2
     - 20.3 / 10.0 / 10.0
     - 50.9 / 34.1 / 34.1
     - 20.3 / 10.0 / 10.0
   * - APB outputs
     - setup
     - 5,304.0 / 5,297.6 / 5,297.6
     - 5,357.5 / 5,352.4 / 5,352.4
     - 5,387.9 / 5,383.4 / 5,383.4
     - 5,304.0 / 5,297.6 / 5,297.6
     - 5,387.9 / 5,383.4 / 5,383.4
   * - APB outputs
     - hold
     - 114.8 / 91.4 / 91.4
     - 77.3 / 60.5 / 60.5
     - 55.5 / 42.6 / 42.6
     - 114.8 / 91.4 / 91.4
     - 55.5 / 42.6 / 42.6
   * - Scan inputs
     - setup
     - 250.9 / 167.2 / 167.2
     - 322.2 / 259.8 / 259.8
     - 345.7 / 292.6 / 292.6
     - 4,750.9 / 4,667.2 / 4,667.2
     - 4,845.7 / 4,792.6 / 4,792.6
   * - Scan inputs
     - hold
     - 113.7 / 41.7 / 41.7
     - 80.1 / 24.8 / 24.8
     - 60.7 / 14.9 / 14.9
     - 113.7 / 41.7 / 41.7
     - 60.7 / 14.9 / 14.9
   * - Scan outputs
     - setup
     - 288.0 / 253.7 / 253.7
     - 340.2 / 313.4 / 313.4
     - 371.3 / 348.4 / 348.4
     - 4,788.0 / 4,753.7 / 4,753.7
     - 4,871.3 / 4,848.4 / 4,848.4
   * - Scan outputs
     - hold
     - 113.0 / 91.7 / 91.7
     - 76.0 / 61.2 / 61.2
     - 54.4 / 43.0 / 43.0
     - 113.0 / 91.7 / 91.7
     - 54.4 / 43.0 / 43.0
   * - Reset inputs
     - setup
     - 1,219.5 / 923.0 / 923.0
     - 1,175.9 / 947.6 / 947.6
     - 1,147.8 / 959.8 / 959.8
     - 471.7 / 150.5 / 150.5
     - 653.8 / 448.1 / 448.1

Causes
------

Under ideal clocks OpenSTA takes the model's ``min_clock_tree_path`` off the clock at a setup check and at the min paths of the outputs, and the ``max_clock_tree_path`` at a hold check and at the max paths of the outputs.
``write_timing_model`` writes the earliest and latest register as these (260.1 and 325.0 ps for ``tclk`` at SS).
The block's SDC counts the port budgets from one register, which it launches late for setup and early for hold, at 361.8 and 317.1 ps for ``tclk`` at SS with the SDC's buffer on the clock port.
At ``fab_rx_ready``, the worst fabric input, the model's setup check took off 260.1 ps where the netlist launches from 361.8 ps, and the model read 96.0 ps more.
The installed ``write_timing_model`` takes no options beyond ``-scene``, ``-library_name`` and ``-cell_name``, so the writer itself cannot be told otherwise.
Without insertion delays the timer takes nothing off, and the inputs would read the whole reference arrival as extra setup slack.
Equal insertion delays would move part of the spread below into the clock-to-output arcs, which then no longer count from the clock pin, so neither was written.
The generator now writes the reference register's early and late arrival, less the delay of the SDC's buffer on the clock port, as the two insertion delays.
Since the timer takes off the early one at a setup check and the late one at a hold check, every input arc adds the register's spread of 44.7 ps (``tclk``) or 12.7 ps (``pclk``) at SS, as the port budgets do.

``write_timing_model`` leaves the SDC's derates out of every arc.
Two models written in one session, with the hand-off SDC's derates and with all derates set to 1.0, were byte for byte the same.
This is the 15.9 ps of the hold arc at ``link2_rx_valid`` that the earlier trials left untraced.
The netlist captures there at 349.45 ps with the late derate, of which 302.2 ps lie inside the block, and times the 81.0 ps data path with the early derate, so the missing derates come to about 14 and 4 ps.
Their sum exceeds 15.9 ps by about 3 ps, which was not split further.
The generator now measures every arc in the session with the hand-off SDC, derates included, and writes it over the writer's value.

Each output had a single clock-to-output group, with the longest path, which the timer also used for hold.
At ``link0_tx_data[31]`` the latest rise arrives at 724.36 ps and the earliest at 640.86 ps.
Every output now gets a second group with the earliest arrival ahead of the latest one.
OpenSTA keeps only the later of two groups that agree in pins, type and condition, so the earlier one carries ``sdf_cond : "earliest"``.
The timer then takes the smaller of the two delays on min paths and the larger on max paths.

The resets are bounded by a ``set_max_delay -ignore_clock_latency``, which the top applies to the model's setup arc without any insertion.
The writer's arc at ``tclk_rst_n`` (-236.8 ps at SS) held the capture latency, so the model read 296.5 ps more than the netlist.
Their arcs are now the data path and setup time (50.7 and 26.3 ps in the netlist) without the driving cell.

The top drives each model pin with the SDC's ``BUFx2_ASAP7_75t_L`` into the model's pin capacitance as a lumped load.
At ``fab_rx_ready`` (9.51 fF) that takes 26.98 ps, while the netlist takes 30.17 ps from the port to the input buffer over the routed net.
So the generator lumps each input net into the model's pin capacitance (``set_pi_model``), times the driving cell again, and takes that delay off the input's arcs.
Lumped in the netlist, the same port took 26.99 ps.
The clock ports are handled the same way, so that the arcs and insertion delays count from the model's clock pin, as the writer's did, and a top with a built clock tree adds its own driver.

A first version measured the outputs after ``write_timing_model``, in a session that had not timed the block before.
Its link outputs read 4.2 ps more setup slack and 3.2 ps less hold slack than the netlist, and measured before the writer they agree.
A session that timed the block before the writer read the same 724.36 ps at ``link0_tx_data[31]`` after it, so this was not traced further.

Lines from the logs::

    before: handoff-trial: model insertion of tclk 260.1 to 325.0 ps
    before: handoff-trial: OPTIMISTIC model of mode func at SS: fabric in setup +96.0 ps
    before: Error: handoff_sta.tcl, 171 handoff-trial: the model of mode func at SS reads more than 2.0 ps above the netlist in 17 port groups
    views: tclk arrives 317.1 to 361.8 ps at g_link[0].u_link_tx.closed_report[3]$_SDFFE_PP1P_/CLK
    views: tclk insertion 281.3 to 322.3 ps from the model's clock pin
    after: func  SS     fabric in  setup       7.7       7.7       +0.0
    after: handoff-trial: the model of mode func at SS reads at most 2.0 ps above the netlist

Lines from the reports at SS, model of release 1.0 in the wrapper and netlist::

    model     -260.14  709.86   macro clock tree delay
    netlist    361.84 ^ g_link[0].u_link_tx.closed_report[3]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
    netlist    500.00  861.84 ^ input external delay
    netlist     30.17  892.01 ^ fab_rx_ready (in)
    model       26.98  526.98 ^ fab_rx_ready (in)

Not tried
---------

* No top with a built clock tree was timed. There the input arcs should read the reference register's spread less slack than the netlist, and the outputs its slack.
* The models were read only with the SDC's ``BUFx2_ASAP7_75t_L`` drivers and 2 fF loads. Other drivers change the slew into the block, which the scalar check arcs do not follow, and other loads follow the writer's tables over load.
* No timer other than OpenSTA read the models. One that keeps only one of the two clock-to-output groups loses either the setup or the hold side of the outputs.
* The clock pins still have no slew index.
* The SRAM timing inside the models rests on the fakeram macros' typical-only view, so the model figures are estimates.

Abstract step
-------------

``scripts/handoff_trial.tcl`` now reads the pin edges and layers from the table Pins by edge in ``doc/integration.rst``.
Every port group of a row is matched with the abstract's pins by name or prefix, and the words APB and resets stand for ``apb_`` and for ``tclk_rst_n`` and ``presetn``.
Each group must have pins, all on the row's edge and on its layers, every layer of a row must carry a pin, and every pin of the abstract must fall in exactly one row.
The supplies in the row over the core must touch no edge.
A missing table or column, a row with a missing cell, or an unknown edge, word or layer stops the step with an error.
The checks against ``doc/interface.rst`` are unchanged, and ``ETU_GUIDE`` points the step at another copy of the guide.
The Placement column is not compared.

Run handoff-trialfix-82b34d1 is ``make handoff-trial`` from the working tree of 82b34d1 on views written again by ``make handoff``, whose abstract is byte for byte the release's.
It took 7:03 and exited 0, with the abstract step passing and every model reading the netlist's worst slack in every port group.
A second run with ``ETU_GUIDE`` on a copy of the guide that gives M4 and M5 for ``fab_`` failed in the abstract step, and exited 1 after reading the other views.

.. list-table:: Abstract step
   :header-rows: 1

   * - Guide
     - Before the fix
     - After the fix
   * - ``doc/integration.rst``
     - error, no layers for ``fab_``
     - agrees, 5 rows, 1,205 pins
   * - copy with M4 and M5 for ``fab_``
     - not run
     - 2 mismatches

Lines from the logs::

    before: Error: handoff_trial.tcl, 145 handoff-trial: doc/integration.rst states no layers for the fab_ pins
    good: handoff-trial: west          fab_          556 pins on M4 M6
    good: handoff-trial: over the core VDD             1 pins on M9
    good: handoff-trial: the abstract agrees with the documents
    good: handoff-trial: every view read
    bad:  handoff-trial: MISMATCH fab_: 356 pins on M6, the guide gives M4 and M5
    bad:  handoff-trial: MISMATCH west edge: the guide gives M5, but no pin of fab_ is on it
    bad:  handoff-trial: abstract failed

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

Trial handoff-eco-e12ae29
=========================

Run handoff-eco-e12ae29 is ``make handoff-trial NUM_CORES=14`` at commit e12ae29 on the hand-off views that ``make signoff`` wrote for the clock-layer ECO's block in run signoff-eco-e12ae29.
It took 8 minutes and ended with ``handoff-trial: every view read``: the abstract agrees with the documents (748 open M7 tracks every 0.256 um from 0.016 um), and in every port group of every corner and mode the model reads the routed netlist's worst slack to the 0.1 ps that the trial prints, so no model is optimistic.

The ECO moved the clock trunks, and with them the clock's arrival at the block's port registers, so the port slacks differ from release 1.0's.
The reference register's ``tclk`` insertion at SS is 336.0 ps against 333.7 ps (signoff's ``clock_arrival_tclk_func_SS_ns``).
The hold slack at the link, fabric and scan inputs is 2.1 to 5.4 ps smaller than release 1.0's, and the setup slack at the link, fabric and scan outputs 1.1 to 5.5 ps smaller, all still met at the SDC's budgets; the APB ports move by 0.3 ps at most.
So the figures of ``doc/integration.rst``, which were read from release 1.0's views (insertion delays, input hold requirements), do not hold for this block to the picosecond and must be read again from the views of the release run.

.. list-table:: Worst port slack of the routed netlist in ps, release 1.0 (handoff-models-82b34d1) / ECO (handoff-eco-e12ae29); the ECO's models read the same as its netlist
   :header-rows: 1

   * - Ports
     - Check
     - func, SS
     - func, TT
     - func, FF
     - shift, SS
     - shift, FF
   * - Link inputs
     - setup
     - 323.0 / 329.1
     - 405.7 / 410.3
     - 447.6 / 449.7
     - 9,323.0 / 9,329.1
     - 9,447.6 / 9,449.7
   * - Link inputs
     - hold
     - 38.4 / 34.9
     - 26.3 / 23.6
     - 16.7 / 13.9
     - 38.4 / 34.9
     - 16.7 / 13.9
   * - Link outputs
     - setup
     - 207.5 / 202.5
     - 319.3 / 315.4
     - 379.9 / 376.1
     - 9,207.5 / 9,202.5
     - 9,379.9 / 9,376.1
   * - Link outputs
     - hold
     - 85.4 / 89.0
     - 55.9 / 58.7
     - 38.2 / 41.0
     - 85.4 / 89.0
     - 38.2 / 41.0
   * - Fabric inputs
     - setup
     - 7.7 / 10.9
     - 127.1 / 129.2
     - 188.6 / 190.3
     - 9,007.7 / 9,010.9
     - 9,188.6 / 9,190.3
   * - Fabric inputs
     - hold
     - 46.4 / 44.3
     - 28.1 / 25.7
     - 15.8 / 13.5
     - 46.4 / 44.3
     - 15.8 / 13.5
   * - Fabric outputs
     - setup
     - 233.9 / 231.8
     - 315.5 / 314.4
     - 354.1 / 351.2
     - 9,233.9 / 9,231.8
     - 9,354.1 / 9,351.2
   * - Fabric outputs
     - hold
     - 83.0 / 85.1
     - 53.1 / 54.4
     - 34.8 / 36.0
     - 83.0 / 85.1
     - 34.8 / 36.0
   * - APB inputs
     - setup
     - 4,856.5 / 4,856.7
     - 5,030.5 / 5,030.6
     - 5,128.8 / 5,128.9
     - 4,856.5 / 4,856.7
     - 5,128.8 / 5,128.9
   * - APB inputs
     - hold
     - 34.1 / 34.3
     - 19.2 / 19.5
     - 10.0 / 10.2
     - 34.1 / 34.3
     - 10.0 / 10.2
   * - APB outputs
     - setup
     - 5,297.6 / 5,297.4
     - 5,352.4 / 5,352.3
     - 5,383.4 / 5,383.4
     - 5,297.6 / 5,297.4
     - 5,383.4 / 5,383.4
   * - APB outputs
     - hold
     - 91.4 / 91.4
     - 60.5 / 60.5
     - 42.6 / 42.6
     - 91.4 / 91.4
     - 42.6 / 42.6
   * - Scan inputs
     - setup
     - 167.2 / 172.2
     - 259.8 / 260.0
     - 292.6 / 292.3
     - 4,667.2 / 4,672.2
     - 4,792.6 / 4,792.3
   * - Scan inputs
     - hold
     - 41.7 / 36.3
     - 24.8 / 20.8
     - 14.9 / 11.2
     - 41.7 / 36.3
     - 14.9 / 11.2
   * - Scan outputs
     - setup
     - 253.7 / 248.2
     - 313.4 / 309.6
     - 348.4 / 345.3
     - 4,753.7 / 4,748.2
     - 4,848.4 / 4,845.3
   * - Scan outputs
     - hold
     - 91.7 / 91.7
     - 61.2 / 61.2
     - 43.0 / 43.0
     - 91.7 / 91.7
     - 43.0 / 43.0
   * - Reset inputs
     - setup
     - 923.0 / 923.0
     - 947.6 / 947.7
     - 959.8 / 959.8
     - 150.5 / 150.8
     - 448.1 / 448.3

Trial handoff-1fe3053 (release 1.1)
===================================

Run handoff-1fe3053 is ``make handoff-trial NUM_CORES=15`` in the fresh clone of commit 1fe3053, on the hand-off views that ``make signoff`` wrote there from an empty build folder (run signoff-1fe3053, ``runs/release-1.1.rst``), started as soon as the last timing model was written and run beside that run's signoff command.
It exited 0 after 7:23 (peak 1.3 GB) and ended with ``handoff-trial: every view read``: the abstract agrees with the documents (191.376 x 306.202 um, 1,205 pins, 748 open M7 tracks every 0.256 um from 0.016 um), and in every port group of every corner and mode the model reads the routed netlist's worst slack to the 0.1 ps that the trial prints, so no model is optimistic and none exceeds the netlist by more than the trial's 2 ps bar.
Its views (abstract, netlist, SDC of each mode, five models) are byte for byte those that run signoff-eco-7332bca wrote in the working build folder, and its comparison table is byte for byte that of run handoff-eco-e12ae29.

.. list-table:: Worst port slack in ps, model / routed netlist, release 1.1 (handoff-1fe3053); every difference is +0.0
   :header-rows: 1

   * - Ports
     - Check
     - func, SS
     - func, TT
     - func, FF
     - shift, SS
     - shift, FF
   * - Link inputs
     - setup
     - 329.1 / 329.1
     - 410.3 / 410.3
     - 449.7 / 449.7
     - 9,329.1 / 9,329.1
     - 9,449.7 / 9,449.7
   * - Link inputs
     - hold
     - 34.9 / 34.9
     - 23.6 / 23.6
     - 13.9 / 13.9
     - 34.9 / 34.9
     - 13.9 / 13.9
   * - Link outputs
     - setup
     - 202.5 / 202.5
     - 315.4 / 315.4
     - 376.1 / 376.1
     - 9,202.5 / 9,202.5
     - 9,376.1 / 9,376.1
   * - Link outputs
     - hold
     - 89.0 / 89.0
     - 58.7 / 58.7
     - 41.0 / 41.0
     - 89.0 / 89.0
     - 41.0 / 41.0
   * - Fabric inputs
     - setup
     - 10.9 / 10.9
     - 129.2 / 129.2
     - 190.3 / 190.3
     - 9,010.9 / 9,010.9
     - 9,190.3 / 9,190.3
   * - Fabric inputs
     - hold
     - 44.3 / 44.3
     - 25.7 / 25.7
     - 13.5 / 13.5
     - 44.3 / 44.3
     - 13.5 / 13.5
   * - Fabric outputs
     - setup
     - 231.8 / 231.8
     - 314.4 / 314.4
     - 351.2 / 351.2
     - 9,231.8 / 9,231.8
     - 9,351.2 / 9,351.2
   * - Fabric outputs
     - hold
     - 85.1 / 85.1
     - 54.4 / 54.4
     - 36.0 / 36.0
     - 85.1 / 85.1
     - 36.0 / 36.0
   * - APB inputs
     - setup
     - 4,856.7 / 4,856.7
     - 5,030.6 / 5,030.6
     - 5,128.9 / 5,128.9
     - 4,856.7 / 4,856.7
     - 5,128.9 / 5,128.9
   * - APB inputs
     - hold
     - 34.3 / 34.3
     - 19.5 / 19.5
     - 10.2 / 10.2
     - 34.3 / 34.3
     - 10.2 / 10.2
   * - APB outputs
     - setup
     - 5,297.4 / 5,297.4
     - 5,352.3 / 5,352.3
     - 5,383.4 / 5,383.4
     - 5,297.4 / 5,297.4
     - 5,383.4 / 5,383.4
   * - APB outputs
     - hold
     - 91.4 / 91.4
     - 60.5 / 60.5
     - 42.6 / 42.6
     - 91.4 / 91.4
     - 42.6 / 42.6
   * - Scan inputs
     - setup
     - 172.2 / 172.2
     - 260.0 / 260.0
     - 292.3 / 292.3
     - 4,672.2 / 4,672.2
     - 4,792.3 / 4,792.3
   * - Scan inputs
     - hold
     - 36.3 / 36.3
     - 20.8 / 20.8
     - 11.2 / 11.2
     - 36.3 / 36.3
     - 11.2 / 11.2
   * - Scan outputs
     - setup
     - 248.2 / 248.2
     - 309.6 / 309.6
     - 345.3 / 345.3
     - 4,748.2 / 4,748.2
     - 4,845.3 / 4,845.3
   * - Scan outputs
     - hold
     - 91.7 / 91.7
     - 61.2 / 61.2
     - 43.0 / 43.0
     - 91.7 / 91.7
     - 43.0 / 43.0
   * - Reset inputs
     - setup
     - 923.0 / 923.0
     - 947.7 / 947.7
     - 959.8 / 959.8
     - 150.8 / 150.8
     - 448.3 / 448.3
   * - Reset inputs
     - hold
     - none / none
     - none / none
     - none / none
     - none / none
     - none / none

The reset inputs have no hold check, since their paths are bounded by a max_delay only.
The insertion delays and input hold requirements that ``doc/integration.rst`` gives were read from these views by ``scripts/integration_figures.py`` (``tclk`` at SS: model 280.8 to 321.4 ps, reference register 316.5 to 360.9 ps, netlist mean arrival 336.0 ps).
``scripts/integration_figures.py`` stops on any file, line or port group it does not find: it was seen failing on a missing trial log folder (``cannot read .../netlist_func_ss.log``, exit 1) and on a copy of ``etu_tt.lib`` with its max clock-tree path renamed (``no min and max clock-tree path on tclk``, exit 1).
What the earlier trials did not try was not tried here either (``Not tried`` above).

Trial handoff-e105a36 (release 1.2)
===================================

Run handoff-e105a36 is ``make handoff-trial NUM_CORES=4`` in the fresh clone of release 1.2 (at 1f4edc9, whose flow files are e105a36's), on the hand-off views that ``make signoff`` wrote there from an empty build folder (run signoff-e105a36, ``runs/release-1.2.rst``), run beside the release run release-e105a36.
It exited 0 after 6:12 (peak 1.2 GB) and ended with ``handoff-trial: every view read``: the abstract agrees with the documents (191.376 x 306.202 um, 1,205 pins, 748 open M7 tracks every 0.256 um from 0.016 um), and in every port group of every corner and mode the model reads the routed netlist's worst slack to the 0.1 ps that the trial prints, so no model is optimistic and none exceeds the netlist by more than the trial's 2 ps bar.
Its abstract is byte for byte that of the candidate run hold-1e39dd2, whose pins and outline are the same.

.. list-table:: Worst port slack in ps, model / routed netlist, release 1.2 (handoff-e105a36); every difference is +0.0
   :header-rows: 1

   * - Ports
     - Check
     - func, SS
     - func, TT
     - func, FF
     - shift, SS
     - shift, FF
   * - Link inputs
     - setup
     - 297.5 / 297.5
     - 386.7 / 386.7
     - 433.8 / 433.8
     - 9,297.5 / 9,297.5
     - 9,433.8 / 9,433.8
   * - Link inputs
     - hold
     - 26.4 / 26.4
     - 15.8 / 15.8
     - 7.9 / 7.9
     - 26.4 / 26.4
     - 7.9 / 7.9
   * - Link outputs
     - setup
     - 181.5 / 181.5
     - 305.8 / 305.8
     - 374.1 / 374.1
     - 9,181.5 / 9,181.5
     - 9,374.1 / 9,374.1
   * - Link outputs
     - hold
     - 84.5 / 84.5
     - 55.6 / 55.6
     - 38.2 / 38.2
     - 84.5 / 84.5
     - 38.2 / 38.2
   * - Fabric inputs
     - setup
     - 13.4 / 13.4
     - 131.8 / 131.8
     - 197.3 / 197.3
     - 9,013.4 / 9,013.4
     - 9,197.3 / 9,197.3
   * - Fabric inputs
     - hold
     - 30.1 / 30.1
     - 19.3 / 19.3
     - 10.6 / 10.6
     - 30.1 / 30.1
     - 10.6 / 10.6
   * - Fabric outputs
     - setup
     - 228.8 / 228.8
     - 308.8 / 308.8
     - 355.9 / 355.9
     - 9,228.8 / 9,228.8
     - 9,355.9 / 9,355.9
   * - Fabric outputs
     - hold
     - 88.1 / 88.1
     - 57.5 / 57.5
     - 38.5 / 38.5
     - 88.1 / 88.1
     - 38.5 / 38.5
   * - APB inputs
     - setup
     - 4,864.2 / 4,864.2
     - 5,039.5 / 5,039.5
     - 5,137.6 / 5,137.6
     - 4,864.2 / 4,864.2
     - 5,137.6 / 5,137.6
   * - APB inputs
     - hold
     - 30.3 / 30.3
     - 15.7 / 15.7
     - 7.9 / 7.9
     - 30.3 / 30.3
     - 7.9 / 7.9
   * - APB outputs
     - setup
     - 5,299.9 / 5,299.9
     - 5,353.7 / 5,353.7
     - 5,384.3 / 5,384.3
     - 5,299.9 / 5,299.9
     - 5,384.3 / 5,384.3
   * - APB outputs
     - hold
     - 92.1 / 92.1
     - 61.0 / 61.0
     - 42.9 / 42.9
     - 92.1 / 92.1
     - 42.9 / 42.9
   * - Scan inputs
     - setup
     - 164.1 / 164.1
     - 244.4 / 244.4
     - 287.1 / 287.1
     - 4,664.1 / 4,664.1
     - 4,787.1 / 4,787.1
   * - Scan inputs
     - hold
     - 53.2 / 53.2
     - 42.8 / 42.8
     - 25.6 / 25.6
     - 53.2 / 53.2
     - 25.6 / 25.6
   * - Scan outputs
     - setup
     - 258.2 / 258.2
     - 317.8 / 317.8
     - 352.2 / 352.2
     - 4,758.2 / 4,758.2
     - 4,852.2 / 4,852.2
   * - Scan outputs
     - hold
     - 92.6 / 92.6
     - 61.9 / 61.9
     - 43.5 / 43.5
     - 92.6 / 92.6
     - 43.5 / 43.5
   * - Reset inputs
     - setup
     - 923.7 / 923.7
     - 948.2 / 948.2
     - 960.3 / 960.3
     - 102.7 / 102.7
     - 411.9 / 411.9
   * - Reset inputs
     - hold
     - none
     - none
     - none
     - none
     - none

Against release 1.1, the worst input hold slack at FF falls from 13.9 to 7.9 ps at the link inputs and the fabric inputs' setup slack at SS rises from 10.9 to 13.4 ps; the reset inputs have no hold check, since their paths are bounded by a max_delay only.
The insertion delays and input hold requirements that ``doc/integration.rst`` gives were read from these views by ``scripts/integration_figures.py`` (``tclk`` at SS: model 269.1 to 309.1 ps, reference register 302.5 to 346.0 ps, netlist mean arrival 320.7 ps).
