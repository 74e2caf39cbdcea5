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

# Hang each macro on the nearest leaf buffer of its own tree
foreach {iterm root} $macro_clocks {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach net [leaf_clock_nets $root] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "clock: [[$iterm getInst] getName] on [$best getName], [format %.1f [um $best_distance]] um from its buffer"
}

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
