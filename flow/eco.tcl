# Timing ECO on the routed etu

source flow/lib.tcl
source flow/setup.tcl
source flow/closure.tcl
source flow/report.tcl

set ::clock_tree_built 1
set_thread_count $::env(NUM_CORES)
read_kit {ss ff}
read_db [stage_db 5_2_route]
read_sdc $::env(ETU_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_parasitics
apply_clock_layers
apply_padding
set_dont_use $dont_use

# Read the routed block's parasitics, one set for both corners
read_spef -corner ss $build_dir/5_2_route.spef
read_spef -corner ff $build_dir/5_2_route.spef
report_stage_timing 5_3_routed

# Record every cell before the repair
set before {}
foreach inst [[block] getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair what the routed parasitics show, moving only new and resized cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 500
repair_timing -hold -hold_margin $eco_hold_margin
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute every net whose pins changed or moved
set touched {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      dict unset before $name
      continue
    }
    dict unset before $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $before] {
  foreach net_name [lindex [dict get $before $name] 2] {
    dict set touched $net_name 1
  }
}
set unrouted 0
foreach net_name [dict keys $touched] {
  set net [[block] findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: [dict size $touched] nets touched, $unrouted unrouted, [llength [dict keys $before]] cells removed"
global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt

# Route the changed nets
if {$unrouted > 0 || [dict size $touched] > 0} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  detailed_route -output_drc $report_dir/5_3_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1
}
save_stage 5_3_eco
