# Global route of etu

source flow/lib.tcl
source flow/setup.tcl
source flow/closure.tcl
source flow/report.tcl
source flow/trunks.tcl

set ::clock_tree_built 1
set_thread_count $::env(NUM_CORES)
read_kit {ss ff}
read_db [stage_db 4_cts]
read_sdc $::env(ETU_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_parasitics
apply_clock_layers
apply_padding
set_dont_use $dont_use

# Signals on M2 to M7 and trunks of the clock on M5 and M6; the reserved M7 tracks are obstructed since the floorplan
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -verbose -congestion_iterations 50 -congestion_report_file $report_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 5_1_routed

# Repair on routed parasitics, and route the changes again.
# The tree cells stay where they are, so that the trunks keep their route.
set trunks [clock_trunk_nets]
set tree_cells {}
foreach net $trunks {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $tree_cells} {
      lappend tree_cells $inst
      $inst setPlacementStatus FIRM
    }
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 500
repair_hold $grt_hold_margin
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

# Repair antennas; the kit states no antenna rules, so this is expected to find nothing
repair_antennas -iterations 5
check_antennas

# Give the trunks the guides of the clock route, which ran first with M5 and M6 alone
set clock_guides [dict create]
set file [open $build_dir/5_1_clock_guides.txt]
foreach line [split [read $file] \n] {
  if {[llength $line]} {
    dict lappend clock_guides [lindex $line 0] [lrange $line 1 end]
  }
}
close $file
set tech [ord::get_db_tech]
foreach net $trunks {
  if {![dict exists $clock_guides [$net getName]]} {
    error "the clock route has no guides for [$net getName]"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [dict get $clock_guides [$net getName]] {
    lassign $guide layer via x0 y0 x1 y1
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
}
check_trunk_guides $trunks

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
save_stage 5_1_grt
