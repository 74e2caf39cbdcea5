# Last timing and slew ECO on the routed etu

source flow/lib.tcl
source flow/setup.tcl
source flow/closure.tcl
source flow/report.tcl
source flow/trunks.tcl

set ::clock_tree_built 1
set_thread_count $::env(NUM_CORES)
read_kit {ss ff}
read_db [stage_db 5_3_eco]
read_sdc $::env(ETU_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_parasitics
apply_clock_layers
apply_padding
set_dont_use $dont_use

# Setup margin of this round in ps, wider than the first round's, because rerouting moved slack by up to 6 ps;
# the hold margin is last_hold_margin in flow/closure.tcl
set last_setup_margin 10
set eco_slew_margin 10
set slew_buffer_cell BUFx4_ASAP7_75t_R
set slew_reach_um 5.0

# Read the routed block's parasitics, one set for both corners
read_spef -corner ss $build_dir/5_3_eco.spef
read_spef -corner ff $build_dir/5_3_eco.spef
report_stage_timing 5_4_routed

# Split each net with a slew miss: its failing loads, and the loads near them, get a buffer halfway from the driver.
# repair_design finds these nets but leaves them, since it judges its own fix without the routed parasitics.
proc buffer_slew_violators {cell reach_um} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set failing [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set iterm [[block] findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict lappend failing [[$iterm getNet] getName] $iterm
    }
  }
  set reach [dbu $reach_um]
  set count 0
  dict for {net_name iterms} $failing {
    set net [[block] findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
    foreach iterm [lsort -unique $iterms] {
      lassign [$iterm getAvgXY] ok x y
      set x0 [expr {min($x0, $x - $reach)}]; set x1 [expr {max($x1, $x + $reach)}]
      set y0 [expr {min($y0, $y - $reach)}]; set y1 [expr {max($y1, $y + $reach)}]
    }
    set loads {}
    set sum_x 0; set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend loads [get_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        incr sum_x $x; incr sum_y $y
      }
    }
    # A miss at the driver's own pin has no failing load to take; repair_design then sizes or buffers the net
    if {[llength $loads] == 0} {
      puts "eco: no load of $net_name within reach of its failing pins, left to repair_design"
      continue
    }
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
    insert_buffer -buffer_cell $cell -net [get_nets [list $net_name]] -load_pins $loads \
      -location [list [um $x] [um $y]] -buffer_name slew_buf -net_name slew_net
    puts "eco: slew buffer on $net_name for [llength $loads] of its loads"
    incr count
  }
  puts "eco: $count slew buffers"
}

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

# Repair the last misses, moving only new and resized cells
global_route -start_incremental
buffer_slew_violators $slew_buffer_cell $slew_reach_um
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $last_setup_margin -repair_tns 100 -max_passes 500
repair_hold $last_hold_margin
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
global_route -end_incremental -congestion_report_file $report_dir/5_4_congestion.rpt
check_trunk_guides [clock_trunk_nets]

# The changed nets are routed in a session of its own, with the trunks held (eco/neighbour_route.sh)
save_stage 5_4_eco_placed
