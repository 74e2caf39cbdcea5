# Clock tree of etu

source flow/lib.tcl
source flow/setup.tcl
source flow/closure.tcl
source flow/report.tcl

set_thread_count $::env(NUM_CORES)
read_kit {ss ff}
read_db [stage_db 3_place]
read_sdc $::env(ETU_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_parasitics
apply_clock_layers
apply_padding
set_dont_use $dont_use

# Nets below a root that drive registers, through the tree's own buffers
proc leaf_clock_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] in $::clock_buffers || [$master getName] eq $::clock_root_buffer} {
        # Dummy loads that balance the tree drive nothing
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Take the macros off the clock before the tree is built.
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers.
set macro_clocks {}
foreach inst [macro_insts] {
  set iterm [$inst findITerm clk]
  lappend macro_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
report_cts

# Hang each macro on the nearest leaf buffer of its own tree that carries no macro yet
# A leaf takes one macro at most: in run rel-a7dab10 two macros took the same BUFx8 leaf with seven flip-flops,
# and its slew, estimated with the leaf's wire on M2 and M3 at SS, read 101.9 ps.
set macro_leaves {}
foreach {iterm root} $macro_clocks {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach net [leaf_clock_nets $root] {
    if {$net in $macro_leaves} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  lappend macro_leaves $best
  puts "clock: [[$iterm getInst] getName] on [$best getName], [format %.1f [um $best_distance]] um from its buffer"
}

# Leaf nets are routed on the signal layers, mostly M2 and M3, while the tree builder estimates them on the
# clock layers. A leaf whose pins spread far then has a slow edge: in run release-9641ebe a pclk leaf of
# 10 flip-flops spanning 55 um (HPWL) had 87.9 um of M2 and M3 wire and a slew of 76.9 ps at TT, over the
# clock slew limit of 60. Every leaf whose driver and sinks span more than leaf_span_max_um is regrouped:
# its sinks are halved along the longer side of their box until each group spans no more than that, the
# leaf's buffer moves to the middle of the first group, and each other group gets a buffer of the same
# master there, driven from the same input net. The distance moves onto the input net, a trunk on the
# clock layers. The leaf's dummy load moves with its buffer.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pins_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Register and macro clock pins of a leaf, without its dummy load; empty if the net also drives tree cells
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]]} {
      continue
    }
    if {$master in $::clock_buffers || $master eq $::clock_root_buffer} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

# Halve a group of sinks along the longer side of its box until each part spans no more than limit
proc sink_groups {sinks limit} {
  lassign [pins_span $sinks] sx sy
  if {[llength $sinks] < 2 || $sx + $sy <= $limit} {
    return [list $sinks]
  }
  set axis [expr {$sx >= $sy ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [pin_centre $iterm] $axis] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  return [concat [sink_groups [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}] $limit] \
    [sink_groups [lmap pair [lrange $keyed $half end] {lindex $pair 1}] $limit]]
}

# Place an instance with its middle at the middle of a group's pins
proc place_at_group {inst group} {
  set xs [lmap iterm $group {lindex [pin_centre $iterm] 0}]
  set ys [lmap iterm $group {lindex [pin_centre $iterm] 1}]
  set master [$inst getMaster]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc split_long_leaves {roots} {
  set limit [dbu $::leaf_span_max_um]
  set leaves {}
  foreach root $roots {
    lappend leaves {*}[leaf_clock_nets $root]
  }
  set count 0
  set index 0
  foreach net $leaves {
    set sinks [leaf_sinks $net]
    if {[llength $sinks] == 0} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [pins_span [concat $sinks [list $driver]]] dx dy
    if {$dx + $dy <= $limit} {
      continue
    }
    set groups [sink_groups $sinks $limit]
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set input_net [[$driver_inst findITerm A] getNet]
    place_at_group $driver_inst [lindex $groups 0]
    # The leaf's dummy load goes with its buffer, or its stub would still span the old distance
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkload* [$inst getName]]} {
        $inst setLocation {*}[$driver_inst getLocation]
        $inst setPlacementStatus PLACED
      }
    }
    foreach group [lrange $groups 1 end] {
      incr index
      set buffer [odb::dbInst_create [block] $master clkbuf_split_$index]
      set new_net [odb::dbNet_create [block] clknet_split_$index]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $new_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $new_net
      }
      place_at_group $buffer $group
    }
    puts [format "clock: %s spanned %.1f um over %d sinks; %d groups, at most %.1f um each, %s" [$net getName] \
      [um [expr {$dx + $dy}]] [llength $sinks] [llength $groups] \
      [um [tcl::mathfunc::max {*}[lmap group $groups {tcl::mathop::+ {*}[pins_span $group]}]]] [$master getName]]
    incr count
  }
  puts "clock: $count leaves regrouped with $index new buffers"
}
split_long_leaves [lmap port {tclk pclk} {[[block] findBTerm $port] getNet}]

# A dummy load that balances a trunk net is moved off its driver. In run rel-3caa29d the placer put the dummy
# load of trunk clknet_7_126__leaf_tclk in the row directly above its buffer, so the buffer's input, its output
# and the load's input lay within 0.5 um, and the router left an M4 jog 0.33 um from a pin, off the clock layers.
# Loads on leaf nets stay where they are, since leaves are routed on the signal layers.
proc trunk_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match clkload* [$inst getName]] && $master ni $::clock_buffers && $master ne $::clock_root_buffer} {
      return 0
    }
  }
  return 1
}

proc move_trunk_loads {} {
  set reach [dbu $::dummy_load_gap_um]
  set core [[block] getCoreArea]
  set moved 0
  foreach inst [[block] getInsts] {
    if {![string match clkload* [$inst getName]]} {
      continue
    }
    set input {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    if {$net eq "NULL" || ![trunk_net $net]} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set load_box [$inst getBBox]
    set driver_box [$driver getBBox]
    set gap_x [expr {max(0, [$load_box xMin] - [$driver_box xMax], [$driver_box xMin] - [$load_box xMax])}]
    set gap_y [expr {max(0, [$load_box yMin] - [$driver_box yMax], [$driver_box yMin] - [$load_box yMax])}]
    if {$gap_x + $gap_y >= $reach} {
      continue
    }
    # Same row as the driver, the gap beyond its far side, toward the core's centre
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    if {[$driver_box xMin] < $centre} {
      set x [expr {[$driver_box xMax] + $reach}]
    } else {
      set x [expr {[$driver_box xMin] - $reach - [$load_box getDX]}]
    }
    $inst setLocation $x [$driver_box yMin]
    $inst setPlacementStatus PLACED
    puts [format "clock: dummy load %s of trunk %s moved %.2f um from %s" [$inst getName] [$net getName] \
      [um $reach] [$driver getName]]
    incr moved
  }
  puts "clock: $moved trunk dummy loads moved off their drivers"
}
move_trunk_loads

# Source the SDC again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(ETU_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_stage_timing 4_1_tree

# Repair setup at SS, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 500
repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_cts
report_design_area
save_stage 4_cts
