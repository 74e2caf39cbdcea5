# Port timing of one etu hand-off view

source flow/kit.tcl

set view $::env(ETU_TRIAL_VIEW)
set mode $::env(ETU_TRIAL_MODE)
set corner $::env(ETU_TRIAL_CORNER)
set handoff_dir $::env(ETU_HANDOFF)
set trial_dir $::env(ETU_TRIAL_DIR)
set model [expr {$mode eq "func" ? "etu_$corner" : "etu_${mode}_$corner"}]
set label "$view, mode $mode at [string toupper $corner]"

# Run one read step, and stop on any warning or error that it prints
proc read_step {description script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set printed [sta::redirect_string_end]
  puts -nonewline $printed
  if {$failed} {
    error "handoff-trial: $description failed: $message"
  }
  if {[regexp -line {^(Warning|Error).*$} $printed line]} {
    error "handoff-trial: $description: $line"
  }
  puts "handoff-trial: $description"
}

# The kit's Liberty gives timing groups on output ports, which the timer ignores.
suppress_msg 1212
read_step "read the kit at [string toupper $corner]" {
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
}

# Read the timing model into the wrapper, whose clocks stay ideal as in a top before its own tree.
# The timer then moves the model's clock pin early by the model's insertion delay, the least for setup and the most for hold.
if {$view eq "model"} {
  set model_file $handoff_dir/$model.lib
  read_step "read $model_file" {
    read_liberty $model_file
  }
  read_step "read the wrapper around $model/etu" {
    read_verilog $trial_dir/etu_wrapper.v
    link_design etu_wrapper
  }
  read_step "read constraints/etu_$mode.sdc on the wrapper's ports" {
    read_sdc constraints/etu_$mode.sdc
  }

  # The model holds the block's derated delays, so its arcs are not derated again.
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells $model/etu]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells $model/etu]

  # Report the insertion delays that the timer takes off at the model's clock pins
  set channel [open $model_file]
  set text [read $channel]
  close $channel
  foreach clock {tclk pclk} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {$start < 0
        || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $body -> early]
        || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $body -> late]} {
      error "handoff-trial: no clock tree path on $clock in $model_file"
    }
    puts [format "handoff-trial: model insertion of %s %.1f to %.1f ps" $clock $early $late]
  }
}

# Read the routed netlist with its parasitics and its own constraints
if {$view eq "netlist"} {
  read_step "read $handoff_dir/etu.v" {
    read_verilog $handoff_dir/etu.v
    link_design etu
  }
  read_step "read $handoff_dir/etu.spef" {
    read_spef $handoff_dir/etu.spef
  }
  read_step "read $handoff_dir/etu_$mode.sdc" {
    read_sdc $handoff_dir/etu_$mode.sdc
  }
  report_parasitic_annotation

  # Report the mean clock arrival at the registers, which the port budgets count from
  source /opt/signoff/sdc.tcl
  foreach clock {tclk pclk} {
    puts [format "handoff-trial: netlist mean arrival of %s %.1f ps" $clock [mean_clock_arrival $clock]]
  }
}

# Find the worst slack of each port group
set groups {
  link   {link*}
  fabric {fab_*}
  apb    {apb_*}
  scan   {scan_in* scan_out*}
  reset  {tclk_rst_n presetn}
}
set results {}
foreach {group patterns} $groups {
  foreach direction {in out} {
    set ports [get_ports -quiet -filter "direction == [dict get {in input out output} $direction]" $patterns]
    if {![llength $ports]} {
      continue
    }
    set side [dict get {in -from out -to} $direction]
    foreach check {setup hold} path_delay {max min} {
      set ends [find_timing_paths $side $ports -path_delay $path_delay -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        lappend results [list $group $direction $check none - -]
        continue
      }
      set worst [lindex $ends 0]
      set start [lindex [[$worst path] pins] end]
      set slack [sta::time_sta_ui [$worst slack]]
      lappend results [list $group $direction $check [format %.1f $slack] [get_full_name $start] [get_full_name [$worst pin]]]
    }
  }
}

# Print and keep the slacks of this view
set channel [open $trial_dir/slack_${mode}_${corner}_$view.txt w]
foreach result $results {
  puts $channel $result
  puts [format "handoff-trial: %-7s %-6s %-3s %-5s %8s  %s to %s" $view {*}$result]
}
close $channel

# Compare with the model of the same corner and mode.
# A model may read less slack than the netlist, but never more than 2 ps above it,
# and never lose a check that the netlist has.
if {$view eq "netlist"} {
  set model_excess_limit 2.0
  set optimistic {}
  set channel [open $trial_dir/slack_${mode}_${corner}_model.txt]
  set model_results [split [string trim [read $channel]] "\n"]
  close $channel
  set channel [open $trial_dir/compare_${mode}_$corner.txt w]
  puts $channel [format "%-5s %-6s %-6s %-3s %-5s %9s %9s %10s" mode corner group dir check model netlist difference]
  foreach result $results model_result $model_results {
    lassign $result group direction check slack
    lassign $model_result model_group model_direction model_check model_slack
    if {"$group $direction $check" ne "$model_group $model_direction $model_check"} {
      error "handoff-trial: model results out of step at $group $direction $check"
    }
    set difference -
    if {[string is double -strict $slack] && [string is double -strict $model_slack]} {
      set difference [format %+.1f [expr {$model_slack - $slack}]]
      if {$model_slack - $slack > $model_excess_limit} {
        lappend optimistic "$group $direction $check $difference ps"
      }
    } elseif {[string is double -strict $slack]} {
      lappend optimistic "$group $direction $check has no path in the model"
    }
    puts $channel [format "%-5s %-6s %-6s %-3s %-5s %9s %9s %10s" $mode [string toupper $corner] $group $direction $check $model_slack $slack $difference]
  }
  close $channel
  puts "handoff-trial: model against netlist, slack in ps"
  puts [exec cat $trial_dir/compare_${mode}_$corner.txt]
  set where "mode $mode at [string toupper $corner]"
  foreach line $optimistic {
    puts "handoff-trial: OPTIMISTIC model of $where: $line"
  }
  if {[llength $optimistic]} {
    error "handoff-trial: the model of $where reads more than $model_excess_limit ps above the netlist\
      in [llength $optimistic] port groups"
  }
  puts "handoff-trial: the model of $where reads at most $model_excess_limit ps above the netlist"
}
puts "handoff-trial: done with $label"
