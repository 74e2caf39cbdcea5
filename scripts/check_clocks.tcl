# Clock skew and clock-pin slew of the routed etu at one corner

source flow/lib.tcl
source flow/setup.tcl
source scripts/check_lib.tcl

set database [check_setting ETU_CHECK_DB [stage_db 6_final]]
set corner [check_setting ETU_CHECK_CORNER ss]
set spef [check_setting ETU_CHECK_SPEF ""]
set sdc_file [check_setting ETU_CHECK_SDC constraints/etu_func.sdc]
set report_dir [check_setting ETU_CHECK_REPORTS build/checks]

# The specification's skew limit within tclk
set skew_clock tclk
set skew_limit_ps 80.0

set_thread_count 4
read_kit $corner
open_check_db $database
puts "corner $corner, constraints $sdc_file"

# Record any clock-path slew limit that the SDC sets
set clock_slew_limits {}
rename ::set_max_transition ::checked_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set objects [lindex $args end]
    set value [lindex [lsearch -all -inline -not -glob [lrange $args 0 end-1] -*] 0]
    foreach clock [get_clocks -quiet $objects] {
      dict set ::clock_slew_limits [get_name $clock] $value
    }
  }
  return [::checked_set_max_transition {*}$args]
}

# Time with the built tree, as the flow does after clock tree synthesis
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics: the given SPEF, else extraction of the routed wires, else the placement estimate
set_parasitics
set routed 0
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$spef ne "" && [file readable $spef]} {
  read_spef $spef
  set source "SPEF $spef"
} elseif {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file mkdir $report_dir
  set extracted $report_dir/[file rootname [file tail $database]]_$corner.spef
  write_spef $extracted
  read_spef $extracted
  set source "extracted from the routed wires of $routed nets into $extracted"
} else {
  apply_clock_layers
  estimate_parasitics -placement
  set source "estimated from placement, since the database holds no routed wire and no SPEF was given"
}
puts "parasitics: $source"
puts "arrivals: late, of the rising edge at each clock pin, with the SDC's derates"

# Clock pins of every register and macro on a clock, with their rising-edge arrival and slew
proc clock_sinks {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && $clock in [lmap each [get_property $pin clocks] {get_name $each}]} {
          lappend pins $pin
        }
      }
    }
  }
  set sinks {}
  foreach pin $pins {
    dict set sinks [get_full_name $pin] $pin
  }
  return $sinks
}

proc arrivals {sinks} {
  set found {}
  set unreached {}
  dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend unreached $name
      continue
    }
    lappend found [list $name $arrival]
  }
  return [list [lsort -real -index 1 $found] $unreached]
}

# Skew over every sink of each clock, judged within tclk
if {[llength [get_clocks -quiet $skew_clock]] == 0} {
  verdict "clock_skew $skew_clock $corner" [list "the constraints define no clock $skew_clock"]
}
set slews {}
foreach clock [lsort [lmap each [all_clocks] {get_name $each}]] {
  set problems {}
  set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set tree [clock_tree $port]
  if {[llength [dict get $tree cells]] == 0} {
    lappend problems "$clock has no clock tree"
  }
  set sinks [clock_sinks $clock]
  lassign [arrivals $sinks] found unreached
  foreach name [lrange $unreached 0 4] {
    lappend problems "no $clock arrival at $name"
  }
  if {[llength $found] < 2} {
    lappend problems "$clock reaches [llength $found] sinks"
    set detail ""
  } else {
    lassign [lindex $found 0] early_name early
    lassign [lindex $found end] late_name late
    set skew [expr {$late - $early}]
    set detail [format "%.1f ps over %d sinks: latest %.1f ps at %s, earliest %.1f ps at %s" \
      $skew [llength $found] $late $late_name $early $early_name]
    if {$clock eq $skew_clock && $skew > $skew_limit_ps} {
      lappend problems [format "skew %.1f ps over %.0f ps" $skew $skew_limit_ps]
    }
  }
  if {$clock eq $skew_clock} {
    verdict "clock_skew $clock $corner" $problems $detail
  } else {
    puts "clock skew $clock $corner, reported only: $detail [join $problems {; }]"
  }

  # Worst slew at a clock pin, and at every pin of the tree where the SDC sets a limit
  set worst 0.0
  set worst_name ""
  dict for {name pin} $sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_name $name
    }
  }
  dict set slews $clock [list $worst $worst_name $tree]
}

# Clock-pin slew, judged only where the SDC limits the clock path
dict for {clock entry} $slews {
  lassign $entry worst worst_name tree
  set detail [format "worst clock-pin slew %.1f ps at %s" $worst $worst_name]
  if {$worst_name eq ""} {
    verdict "clock_pin_slew $clock $corner" [list "no clock pin of $clock has a slew"]
  } elseif {![dict exists $clock_slew_limits $clock]} {
    puts "N/A clock_pin_slew $clock $corner: the SDC sets no clock-path slew limit; $detail"
  } else {
    set limit [dict get $clock_slew_limits $clock]
    set problems {}
    set pins [dict values [clock_sinks $clock]]
    foreach inst [dict get $tree cells] {
      foreach iterm [$inst getITerms] {
        if {[dict exists [dict get $tree nets] [$iterm getNet]]} {
          lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set over {}
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
      }
    }
    foreach entry [lsort -real -decreasing -index 1 $over] {
      lappend problems [format "%s: %.1f ps over %.1f ps" {*}$entry $limit]
    }
    verdict "clock_pin_slew $clock $corner" $problems "[llength $pins] tree pins against $limit ps, $detail"
  }
}

finish
