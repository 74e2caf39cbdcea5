# Clock tree, routing and closure settings for etu

# Clock tree and repair, margins in ps
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set setup_margin 10
set hold_margin 10
set eco_setup_margin 5
set eco_hold_margin 5

# Fill, largest first, in every flavour, since the filler must match its neighbours' implant
set fill_cells {}
foreach flavour {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}
