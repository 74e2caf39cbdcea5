# Clock tree, routing and closure settings for etu

# Clock tree and repair, margins in ps
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set setup_margin 10
# Longest span (HPWL of driver and sinks) of a clock leaf net, and the least gap between a trunk's dummy load
# and its driver, in um (flow/cts.tcl)
set leaf_span_max_um 30.0
set dummy_load_gap_um 2.0
set eco_setup_margin 5

# Hold margins on top of the SDC's 8 ps hold uncertainty.
# After the clock tree and after global route the margin is 0: each stage's repair works on estimates, and
# the next stage repairs again on better parasitics, so a margin there only buys buffers that the routed
# block may not need. On release 1.1's block the estimate moved hold slack both ways between stages (hold
# WNS +9.0 ps after the tree's repair, -13.1 ps at global route; +9.8 ps after its repair, -7.8 ps routed),
# so no placement or global-route margin covers the error, and the routed repairs must fix it anyway.
# The routed repairs keep 2 ps: on release 1.1's block the reroute of the last ECO's own nets took the
# worst FF hold slack from its 8 ps margin to +6.9 ps at sign-off, 1.1 ps, and the first routed ECO's
# reroute lowered none below its 5 ps margin (5_4_routed hold WNS 5.1 ps).
set hold_margin 0
set grt_hold_margin 0
set eco_hold_margin 2
set last_hold_margin 2

# The kit's hold buffers HB1xp67 to HB4xp67, which the synthesis don't-use pattern *xp* bars.
# Only hold repair may use them; it takes the one with the most delay for its area, HB4xp67 in RVT.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Hold repair with the hold buffers allowed, and barred again afterwards
proc repair_hold {margin} {
  set cells [get_lib_cells $::hold_cells]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}

# Fill, largest first, in every flavour, since the filler must match its neighbours' implant
set fill_cells {}
foreach flavour {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}
