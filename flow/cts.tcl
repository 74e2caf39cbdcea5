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

# Nets below a root that drive flip-flops, through the tree's own buffers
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
      if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        # Dummy loads that balance the tree drive nothing
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {![string match ICG* [$master getName]]} {
        # A macro hangs only on a leaf that clocks flip-flops directly, since a gate is one stage early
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

# Build the tree to every flip-flop as if there were no gates: take the gates off the clock and hang their
# flip-flops on it directly. Each gate then takes the leaf that most of its flip-flops landed on. Without this
# the tree builder gives the gates a tree of their own, as it does for macros, and builds another below each.
set gates {}
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set root [$clock getNet]
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
  }
  $clock disconnect
  lappend gates $inst $output $sinks
}

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
report_cts

# Put each gate on the leaf of most of its flip-flops, and its flip-flops back behind it
set split 0
foreach {inst output sinks} $gates {
  set votes {}
  foreach iterm $sinks {
    dict incr votes [[$iterm getNet] getName]
  }
  if {[dict size $votes] > 1} {
    incr split
  }
  set leaf [[block] findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm CLK] connect $leaf
}
puts "clock: [expr {[llength $gates] / 3}] gates on the leaves of most of their flip-flops, $split with flip-flops on more than one leaf"

# Remove the tree buffers that the gates left with nothing to drive (the tree's dummy loads have no output net)
set removed 0
set empty {none}
while {[llength $empty] > 0} {
  set empty {}
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      lappend empty $inst $net
    }
  }
  foreach {inst net} $empty {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "clock: $removed tree buffers left without loads removed"
estimate_parasitics -placement

# Give the free flip-flops of each tclk leaf a buffer of a gate's delay, so that gated and free flip-flops sit
# one stage below the leaves alike.
set balanced 0
set moved 0
foreach net [leaf_clock_nets [[block] findNet tclk]] {
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach pin [get_pins -of_objects [get_nets [list [$net getName]]]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock] \
        && [string match {[DS]DF*} [get_property $cell ref_name]]} {
      lappend loads $pin
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set master [expr {[llength $loads] > $gate_balance_loads ? $gate_macro_buffer : $gate_balance_buffer}]
  insert_buffer -buffer_cell $master -net [get_nets [list [$net getName]]] -load_pins $loads \
    -location [list [um $x] [um $y]] -buffer_name clkbal -net_name clkbal_net
  incr balanced
  incr moved [llength $loads]
}
puts "clock: $balanced balancing buffers before $moved free flip-flops ($gate_balance_buffer up to $gate_balance_loads of them, else $gate_macro_buffer)"

# Hang each macro behind a buffer of its own on the nearest leaf, at the balancing stage's depth, so that a
# macro's 25 fF clock pin slows no flip-flop's stage
set macro_master [[ord::get_db] findMaster $gate_macro_buffer]
set number 0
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
  set upper [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  if {$root ne [[block] findNet tclk]} {
    set upper $best
  }
  set buffer [odb::dbInst_create [block] $macro_master clkmacro_$number]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $upper
  set net [odb::dbNet_create [block] clkmacro_net_$number]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr number
  puts "clock: [[$iterm getInst] getName] behind clkmacro_[expr {$number - 1}] on [$upper getName]"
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
