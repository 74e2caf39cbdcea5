# Timing model arcs of etu

proc model_ps {time} {
  return [sta::time_sta_ui $time]
}

# Find the worst path at a pin for one edge: the latest (max) or earliest (min) arrival, or the least slack
proc model_worst_path {pin rf min_max {by arrival}} {
  set worst ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $rf $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {$by eq "slack"} {
      set value [$path slack]
      set better [expr {$worst eq "" || $value < $best}]
    } else {
      set value [$path arrival]
      set better [expr {$worst eq "" || ($min_max eq "max" ? $value > $best : $value < $best)}]
    }
    if {$better} {
      set worst $path
      set best $value
    }
  }
  $paths finish
  return $worst
}

proc model_load_pins {port_pin} {
  set loads {}
  set pins [$port_pin connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ![$pin is_top_level_port]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# Interpolate a table over load at one load, linearly as the timer does
proc model_table_at {index values load} {
  set last [expr {[llength $index] - 2}]
  set i 0
  while {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc model_values {numbers} {
  set text {}
  foreach number $numbers {
    lappend text [format %.5f $number]
  }
  return [join $text ,]
}

# Find the reference register of each clock in the hand-off SDC
set channel [open $model_sdc]
set sdc_text [read $channel]
close $channel
set references {}
set pattern {\-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
foreach {match clock reference} [regexp -all -inline $pattern $sdc_text] {
  if {[dict exists $references $clock] && [dict get $references $clock] ne $reference} {
    error "views: $clock has port budgets against two reference registers"
  }
  dict set references $clock $reference
}
sta::find_requireds

# Take the reference register's early and late clock arrival as the insertion delay.
# The timer removes the least insertion at a setup capture and the most at a hold capture, while the block's
# SDC launches inputs at the late arrival for setup and the early one for hold, so the input checks add the spread.
set insertion {}
set spread {}
dict for {clock reference} $references {
  set pin [sta::find_pin $reference]
  set sta_clock [sta::find_clock $clock]
  set fall_time [lindex [$sta_clock waveform] 1]
  foreach rf {rise fall} {
    set edge_time [expr {$rf eq "rise" ? 0.0 : [model_ps $fall_time]}]
    foreach min_max {min max} {
      set path [model_worst_path $pin $rf $min_max]
      if {$path eq ""} {
        error "views: no $rf arrival of $clock at its reference register $reference"
      }
      dict set insertion $clock $rf $min_max [expr {[model_ps [$path arrival]] - $edge_time}]
    }
  }
  dict set spread $clock [expr {[dict get $insertion $clock rise max] - [dict get $insertion $clock rise min]}]
  puts [format "views: %s arrives %.1f to %.1f ps at %s" $clock \
    [dict get $insertion $clock rise min] [dict get $insertion $clock rise max] $reference]
}

# Find the required times of every timed input and the latest and earliest arrival at every output.
# Measure them before write_timing_model, because a session that first times the block after the writer has run
# reads the outputs up to 4 ps early. Ports held constant by case analysis have no finite required time.
set required {}
set unclocked {}
foreach port [get_ports [all_inputs -no_clocks]] {
  set port_pin [sta::get_port_pin $port]
  foreach rf {rise fall} {
    foreach min_max {max min} {
      set path [model_worst_path $port_pin $rf $min_max slack]
      if {$path eq "" || abs([$path required]) > 1.0} {
        continue
      }
      if {[string match "* unclocked *" [$path tag]]} {
        dict set unclocked [get_full_name $port] 1
      }
      dict set required [get_full_name $port] $rf $min_max [model_ps [$path required]]
    }
  }
}
set arrivals {}
set loads {}
foreach port [get_ports [all_outputs]] {
  set port_pin [sta::get_port_pin $port]
  dict set loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  foreach rf {rise fall} {
    foreach min_max {max min} {
      set path [model_worst_path $port_pin $rf $min_max]
      if {$path ne ""} {
        dict set arrivals [get_full_name $port] $rf $min_max [model_ps [$path arrival]]
      }
    }
  }
}

# Find each clock's setup and hold requirement apart from the register and its clock latency
set clock_checks {}
foreach port [dict keys $required] {
  if {[dict exists $unclocked $port] || [dict size $clock_checks] == [dict size $references]} {
    continue
  }
  set end [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$end eq "" || ![$end is_check]} {
    continue
  }
  set clock [get_name [$end target_clk]]
  if {[dict exists $clock_checks $clock]} {
    continue
  }
  set base [expr {[model_ps [$end data_required_time]] - [model_ps [$end target_clk_delay]]}]
  dict set clock_checks $clock setup [expr {$base + [model_ps [$end margin]]}]
  set end [lindex [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1 -sort_by_slack] 0]
  if {$end eq "" || ![$end is_check]} {
    error "views: no hold check from $port"
  }
  set base [expr {[model_ps [$end data_required_time]] - [model_ps [$end target_clk_delay]]}]
  dict set clock_checks $clock hold [expr {$base - [model_ps [$end margin]]}]
}

# Find the arcs of inputs under a max_delay that ignores clock latency, which the top applies without insertion delay
set bounded {}
dict for {port flag} $unclocked {
  foreach rf {rise fall} {
    set from [get_ports $port]
    set end [lindex [find_timing_paths -${rf}_from $from -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$end eq "" || ![$end is_path_delay]} {
      continue
    }
    dict set bounded $port $rf [expr {[model_ps [$end data_arrival_time]] + [model_ps [$end margin]]}]
  }
}

# Write the model, then set its arcs again from the derated timing measured above.
# write_timing_model leaves the SDC's derates out of every arc, takes the insertion delay from the earliest and latest
# register, and keeps only the longest clock-to-output delay.
write_timing_model -library_name $model -cell_name etu $model_file

# Read the written model and its timed pins
set channel [open $model_file]
set lines [split [read $channel] "\n"]
close $channel
set pin_caps {}
set timed_inputs {}
set outputs {}
set pin_name ""
set cap_pending 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
    set cap_pending 1
  } elseif {[regexp {^\s*capacitance : ([-0-9.]+);} $line -> cap] && $cap_pending} {
    dict set pin_caps $pin_name $cap
    set cap_pending 0
  } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> clock]} {
    set related $clock
  } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line]} {
    dict set timed_inputs $pin_name $related
  } elseif {[regexp {^\s*timing_type : rising_edge;} $line]} {
    dict set outputs $pin_name $related
  }
}

# Time the driving cell of each input and clock into the model's pin capacitance, lumped as a top sees it.
# The top adds that delay itself, so it leaves the input arcs. It leaves the clock latency in every arc and
# insertion delay too, so that with a clock tree built in the top the arcs count from the model's clock pin.
set clock_ports {}
dict for {clock reference} $references {
  dict set clock_ports $clock [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
}
set driven [concat [dict keys $timed_inputs] [dict values $clock_ports]]
foreach port $driven {
  set port_pin [sta::get_port_pin [get_ports $port]]
  sta::set_pi_model $port_pin 0 0 [dict get $pin_caps $port]
  foreach load [model_load_pins $port_pin] {
    sta::set_elmore $port_pin $load 0
  }
}
sta::find_requireds
set drives {}
foreach port $driven {
  set port_pin [sta::get_port_pin [get_ports $port]]
  set load [lindex [model_load_pins $port_pin] 0]
  foreach rf {rise fall} {
    foreach min_max {max min} {
      set from [model_worst_path $port_pin $rf $min_max]
      set to [model_worst_path $load $rf $min_max]
      if {$from ne "" && $to ne ""} {
        dict set drives $port $rf $min_max [expr {[model_ps [$to arrival]] - [model_ps [$from arrival]]}]
      }
    }
  }
}
set clock_drives {}
set clock_of_port {}
dict for {clock port} $clock_ports {
  dict set clock_drives $clock [dict get $drives $port]
  dict set clock_of_port $port $clock
  foreach rf {rise fall} {
    foreach min_max {min max} {
      set arrival [dict get $insertion $clock $rf $min_max]
      dict set insertion $clock $rf $min_max [expr {$arrival - [dict get $drives $port $rf $min_max]}]
    }
  }
  puts [format "views: %s insertion %.1f to %.1f ps from the model's clock pin" $clock \
    [dict get $insertion $clock rise min] [dict get $insertion $clock rise max]]
}

# Write the model again with the new arcs and an earliest clock-to-output group ahead of every latest one.
# The timer keeps only the later of two groups that agree in pins, type and condition, so the earliest group
# carries an sdf_cond of its own. The model has no SDF, and the timer takes the smaller delay of the two on min
# paths and the larger on max paths.
set written {}
set pin_name ""
set index 0
while {$index < [llength $lines]} {
  set line [lindex $lines $index]
  incr index
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name
  if {![regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
    lappend written $line
    continue
  }
  set group [list $line]
  while {[set line [lindex $lines $index]] ne "$indent\}"} {
    lappend group $line
    incr index
  }
  lappend group $line
  incr index
  set type ""
  set related ""
  foreach line $group {
    regexp {timing_type : (\w+);} $line -> type
    regexp {related_pin : "(\w+)";} $line -> related
  }
  set copies [expr {$type eq "rising_edge" ? {min max} : {max}}]
  foreach copy $copies {
    set table ""
    set axis {}
    foreach line $group {
      if {[regexp {^\s*(\w+)\((scalar|\w+)\) \{$} $line -> table]} {
        lappend written $line
        continue
      }
      if {[regexp {^(\s*)index_1\("([^"]+)"\);$} $line -> space numbers]} {
        set axis [split [string map {" " ""} $numbers] ,]
        lappend written $line
        continue
      }
      if {![regexp {^(\s*)values\("([^"]+)"\);$} $line -> space numbers]} {
        lappend written $line
        if {$copy eq "min" && [regexp {^(\s*)timing_type : rising_edge;$} $line -> space]} {
          lappend written "${space}sdf_cond : \"earliest\";"
        }
        continue
      }
      set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
      set numbers [split [string map {" " ""} $numbers] ,]
      switch -glob -- "$type $table" {
        "m*_clock_tree_path cell_*" {
          set numbers [list [dict get $insertion [dict get $clock_of_port $pin_name] $rf [string range $type 0 2]]]
        }
        "setup_rising *_constraint" {
          if {[dict exists $bounded $pin_name]} {
            set value [expr {[dict get $bounded $pin_name $rf] - [dict get $drives $pin_name $rf max]}]
          } else {
            set value [expr {[dict get $clock_checks $related setup] - [dict get $required $pin_name $rf max]
                             + [dict get $spread $related] - [dict get $drives $pin_name $rf max]
                             + [dict get $clock_drives $related rise min]}]
          }
          set numbers [list $value]
        }
        "hold_rising *_constraint" {
          set numbers [list [expr {[dict get $required $pin_name $rf min] - [dict get $clock_checks $related hold]
                                   + [dict get $spread $related] + [dict get $drives $pin_name $rf min]
                                   - [dict get $clock_drives $related rise max]}]]
        }
        "rising_edge cell_*" {
          set load [expr {[dict get $loads $pin_name] + [dict get $pin_caps $pin_name]}]
          set shift [expr {[dict get $arrivals $pin_name $rf $copy] - [model_table_at $axis $numbers $load]
                           - [dict get $clock_drives $related rise $copy]}]
          set shifted {}
          foreach number $numbers {
            lappend shifted [expr {$number + $shift}]
          }
          set numbers $shifted
        }
      }
      lappend written "${space}values(\"[model_values $numbers]\");"
    }
  }
}
set channel [open $model_file w]
puts -nonewline $channel [join $written "\n"]
close $channel
puts "views: arcs of $model_file set from [dict size $timed_inputs] timed inputs and [dict size $outputs] outputs"
