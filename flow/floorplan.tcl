# Floorplan of etu

source flow/lib.tcl
source flow/setup.tcl
source flow/scan.tcl
source flow/pdn.tcl

set_thread_count $::env(NUM_CORES)
read_kit ss
read_db [stage_db 1_synth]
read_sdc $::env(ETU_SDC)
set_parasitics

# Swap flops first, so that the core is sized with scan flops
swap_scan_flops

# Measure the cells and macros for the report
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline, fixed at RTL freeze from the routed cell area
lassign $die_size die_width die_height
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set tap [[ord::get_db] findMaster $tap_master]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Reserve every fourth M7 track from here on
reserve_tracks

# Lay out the macro columns
set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set data [[ord::get_db] findMaster fakeram_256x128]
set data_width [um [$data getWidth]]
set data_height [um [$data getHeight]]
set free [expr {$core_x1 - $core_x0 - 4 * $data_width}]

proc snap {value step {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Columns west to east: west logic, A, channel 0, B, middle strip, C, channel 1, D, east logic
set x [expr {$core_x0 + [dict get $channel_share west] * $free}]
set column_a [snap $x $site_width $core_x0]
set column_b [snap [expr {$column_a + $data_width + [dict get $channel_share ch0] * $free}] $site_width $core_x0]
set column_c [snap [expr {$column_b + $data_width + [dict get $channel_share mid] * $free}] $site_width $core_x0]
set column_d [snap [expr {$column_c + $data_width + [dict get $channel_share ch1] * $free}] $site_width $core_x0]
set channels [list [list [expr {$column_a + $data_width}] $column_b] [list [expr {$column_c + $data_width}] $column_d]]

# Bands: macro rows on the 2.16 um grid, where M4 tracks and rows meet
set band_grid 2.16
set north_y [expr {floor(($core_y1 - $band_margin - $data_height) / $band_grid) * $band_grid}]
set south_y [expr {ceil(($core_y0 + $band_margin) / $band_grid) * $band_grid}]
set middle_y [snap [expr {($core_y0 + $core_y1 - $data_height) / 2}] $band_grid]
set band_y [dict create link0 $north_y link1 $north_y bank0 $middle_y bank1 $middle_y link2 $south_y link3 $south_y]
set band_channel [dict create link0 0 link1 1 bank0 0 bank1 1 link2 0 link3 1]
set channel_columns {{0 1} {2 3}}
set column_x [list $column_a $column_b $column_c $column_d]

# Place each macro by its unit and role. Data macros face each other across their channel: the west one is mirrored so that its pins face east.
# The small macro stands in the channel, with its pins facing west, at the band's outer end for links and centred for retention.
set placed {}
foreach inst [macro_insts] {
  lassign [macro_role $inst] kind index role
  set unit $kind$index
  set channel [dict get $band_channel $unit]
  lassign [lindex $channels $channel] channel_x0 channel_x1
  lassign [lindex $channel_columns $channel] west east
  set y [dict get $band_y $unit]
  set master [$inst getMaster]
  switch $role {
    u_data_lo {
      set location [list [lindex $column_x $west] $y]
      set orient MY
    }
    u_data_hi {
      set location [list [lindex $column_x $east] $y]
      set orient R0
    }
    default {
      set width [um [$master getWidth]]
      set height [um [$master getHeight]]
      set x [snap [expr {($channel_x0 + $channel_x1 - $width) / 2}] $site_width $core_x0]
      if {$unit in {link0 link1}} {
        set y [expr {floor(($y + $data_height - $height) / $band_grid) * $band_grid}]
      } elseif {$unit in {bank0 bank1}} {
        set y [snap [expr {$y + ($data_height - $height) / 2}] $band_grid]
      }
      set location [list $x $y]
      set orient R0
    }
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orient
  $inst setPlacementStatus FIRM
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  lappend placed [list $unit $role $location $orient]
}
file mkdir $report_dir
set channel_report [open $report_dir/floorplan_macros.txt w]
foreach entry [lsort -index 0 $placed] {
  puts $channel_report $entry
}
close $channel_report
puts "floorplan: [llength $placed] macros placed, channels $channels"

# Cut rows under macros and halos, and insert taps and row ends
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Remove row segments beside macros that hold nothing but their two ends
set short 0
set tap_width [$tap getWidth]
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < 4 * $tap_width} {
    incr short
  }
}
puts "floorplan: $short row segments shorter than four taps"

# Pins: links above and below their channel, fabric centred west, the rest east
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}
foreach link {0 1 2 3} side {top top bottom bottom} channel {0 1 0 1} {
  lassign [lindex $channels $channel] x0 x1
  set_io_pin_constraint -region $side:[format %.3f-%.3f [expr {$x0 + $macro_halo}] [expr {$x1 - $macro_halo}]] \
    -pin_names [port_names link${link}_*]
}
set fabric_span [expr {0.35 * ($core_y1 - $core_y0)}]
set middle [expr {($core_y0 + $core_y1) / 2}]
set_io_pin_constraint -region left:[format %.3f-%.3f [expr {$middle - $fabric_span}] [expr {$middle + $fabric_span}]] \
  -pin_names [port_names fab_*]
set_io_pin_constraint -region right:[format %.3f-%.3f [expr {$middle - 4}] [expr {$middle + 4}]] \
  -pin_names [port_names {tclk pclk}]
set_io_pin_constraint -region right:* \
  -pin_names [port_names {tclk_rst_n presetn apb_* scan_* test_mode}]
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

# Power grid
build_power_grid

# Report utilization
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set std_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set std_area [expr {$std_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set channel [open $report_dir/floorplan.txt w]
puts $channel [format "die_um %.3f %.3f" $die_width $die_height]
puts $channel [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $channel [format "cell_area_um2 %.1f" $std_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "utilization_pct %.2f" [expr {100 * ($std_area + $macro_area) / $core_area}]]
close $channel
puts [exec cat $report_dir/floorplan.txt]

save_stage 2_floorplan
