# Hold slack of etu by endpoint class at one corner, with or without the hold-fix buffers.
# A measurement, not a check: it judges nothing and prints one table.
#
#   ETU_HOLD_DB      database (default: the flow's 6_final)
#   ETU_HOLD_CORNER  ss, tt or ff (default ss); one corner a session
#   ETU_HOLD_SPEF    parasitics to read; empty: estimated from placement
#   ETU_HOLD_REMOVE  1: take every hold-fix buffer (instance name holdN) out first, joining its nets;
#                    the joined nets have no extracted parasitics, so the run estimates all nets from placement
#   ETU_HOLD_SDC     constraints (default constraints/etu_func.sdc); scan_en and test_mode are freed of
#                    their case analysis, as the flow's hold repair sees the block, so shift paths count too
#   ETU_HOLD_OUT     file for the per-endpoint slacks (optional)

source flow/lib.tcl
source flow/setup.tcl
source scripts/check_lib.tcl

set database [check_setting ETU_HOLD_DB [stage_db 6_final]]
set corner [check_setting ETU_HOLD_CORNER ss]
set spef [check_setting ETU_HOLD_SPEF ""]
set remove [check_setting ETU_HOLD_REMOVE 0]
set sdc_file [check_setting ETU_HOLD_SDC constraints/etu_func.sdc]
set out_file [check_setting ETU_HOLD_OUT ""]

set_thread_count [check_setting NUM_CORES 4]
read_kit $corner
if {![file readable $database]} {
  puts "error: $database cannot be read"
  exit 1
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

proc leaf_name {inst} {
  return [lindex [split [string map {\\ {}} [$inst getName]] /] end]
}

# Take the hold-fix buffers out: each buffer's output net joins its input net
set removed 0
if {$remove} {
  set hold_insts {}
  foreach inst [[block] getInsts] {
    if {[regexp {^hold[0-9]+$} [leaf_name $inst]]} {
      lappend hold_insts [$inst getName]
    }
  }
  if {[llength $hold_insts] == 0} {
    puts "error: no hold-fix buffer in $database"
    exit 1
  }
  # Each buffer's loads move to its input net, and the buffer and its output net go
  set before [llength [[block] getInsts]]
  foreach name $hold_insts {
    set inst [[block] findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
      puts "error: hold-fix buffer $name has an open pin or drives a port"
      exit 1
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach inst [[block] getInsts] {
    if {[regexp {^hold[0-9]+$} [leaf_name $inst]]} {
      puts "error: hold-fix buffer [$inst getName] was not removed"
      exit 1
    }
  }
  set removed [expr {$before - [llength [[block] getInsts]]}]
  if {$removed != [llength $hold_insts]} {
    puts "error: $removed cells removed, not the [llength $hold_insts] hold-fix buffers"
    exit 1
  }
  set spef ""
}

set_parasitics
if {$spef ne ""} {
  if {![file readable $spef]} {
    puts "error: $spef cannot be read"
    exit 1
  }
  read_spef $spef
  set source "SPEF $spef"
} else {
  apply_clock_layers
  estimate_parasitics -placement
  set source "placement estimate"
}
puts "hold classes: $database, corner $corner, $source, $removed hold-fix buffers removed"

# Classes of endpoint: macro input, scan input of a flop, scan enable, other flop input, output port
set classes {macro scan_in scan_enable flop_other output}
foreach class $classes {
  dict set count $class 0
  dict set violating $class 0
  dict set tns $class 0.0
  dict set worst $class ""
  dict set worst_pin $class ""
}
set lines {}
proc record {class pin slack} {
  dict incr ::count $class
  if {$slack < 0} {
    dict incr ::violating $class
    dict set ::tns $class [expr {[dict get $::tns $class] + $slack}]
  }
  set worst [dict get $::worst $class]
  if {$worst eq "" || $slack < $worst} {
    dict set ::worst $class $slack
    dict set ::worst_pin $class $pin
  }
  lappend ::lines [format "%s %s %.2f" $class $pin $slack]
}

set unread 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set is_macro [$master isBlock]
  set is_flop [regexp {^(DFF|SDF)} [$master getName]]
  if {!$is_macro && !$is_flop} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {$is_flop && $name eq "CLK"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/$name"]
    if {$pin eq "NULL"} {
      incr unread
      continue
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$is_macro} {
      set class macro
    } elseif {$name eq "SI"} {
      set class scan_in
    } elseif {$name eq "SE"} {
      set class scan_enable
    } else {
      set class flop_other
    }
    record $class [get_full_name $pin] $slack
  }
}
foreach port [get_ports -quiet * -filter "direction == output"] {
  set slack [get_property $port slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    record output [get_full_name $port] $slack
  }
}
if {$unread} {
  puts "error: $unread endpoint pins not found in the timing graph"
  exit 1
}

puts [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, over all paths of the constraints" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "%-12s %9s %9s %12s %10s  %s" class endpoints "below 0" "TNS ps" "worst ps" "worst endpoint"]
foreach class $classes {
  set class_worst [dict get $worst $class]
  puts [format "%-12s %9d %9d %12.1f %10s  %s" $class [dict get $count $class] [dict get $violating $class] \
    [dict get $tns $class] [expr {$class_worst eq "" ? "-" : [format %.1f $class_worst]}] [dict get $worst_pin $class]]
}
if {$out_file ne ""} {
  set channel [open $out_file w]
  puts $channel [join $lines \n]
  close $channel
}
puts "hold classes done"
