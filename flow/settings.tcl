# Flow settings for etu

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/flow
if {[info exists ::env(ETU_BUILD)]} {
  set build_dir $::env(ETU_BUILD)
}
set lib_dir build/flow/lib
set report_dir $build_dir/reports
set design_name etu

# The first flavour gives the flops, taps, ties and clock buffers.
set flavours {L R SL}
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeram7_256x32}
set site_name asap7sc7p5t

# Synthesis
set synth_period_ps 1000
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set slvt_share_max 0.32

# Hold-fix cells of the routed block, the bound that release 1.1's analysis set (runs/power-recovery.rst)
set hold_fix_max 3800

# Manufacturability rules
set clock_layers {M5 M6}
set padding_pin_count 5
set padding_sites 1
set reserved_layer M7
set reserved_every 4

# Floorplan
set utilization 0.56
set aspect_ratio 1.6
set die_size {191.376 306.202}
set core_margin 2.16
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.16
set band_margin 2.7
set channel_share {west 0.30 ch0 0.27 mid 0.06 ch1 0.27 east 0.10}

# Scan
set chain_limit 1000
set scan_master_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement
set place_density 0.66
set signal_layers {M2 M7}
set layer_adjustment 0.25

# Power grid
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 1.5}
set m8_strap {width 1.6 pitch 16.2}
set m9_strap {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}
set landing_groups 8
set landing_cut_pitch 0.08
