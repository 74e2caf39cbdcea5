# Timing ECO on the routed etu

source flow/lib.tcl
source flow/setup.tcl
source flow/closure.tcl
source flow/report.tcl
source flow/trunks.tcl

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

# Slew repair with a margin on the Liberty limit, in percent
set eco_slew_margin 10
# Port buffer for an input port that the scan stitching left driving its sinks directly
set port_buffer_cell BUFx2_ASAP7_75t_R

# Inputs whose net reaches anything but a single buffer get one, at the port's edge of the core; a hold buffer
# (HB) counts as a buffer, since with the hold buffers allowed one is often the only load of a link or fabric input
proc buffer_bare_inputs {cell} {
  set core [[block] getCoreArea]
  set count 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 || ([llength $iterms] == 1
        && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]])} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -buffer_cell $cell -net [get_nets [list [$net getName]]] \
      -location [list [um $x] [um $y]] -buffer_name port_buf_$name -net_name port_net_$name
    puts "eco: port buffer on [$bterm getName]"
    incr count
  }
  puts "eco: $count port buffers"
}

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
buffer_bare_inputs $port_buffer_cell
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 500
repair_hold $eco_hold_margin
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

# Stop if a rerouted trunk left the clock layers
check_trunk_guides [clock_trunk_nets]

# The changed nets are routed in a session of its own, with the trunks held (eco/neighbour_route.sh)
save_stage 5_3_eco_placed
