# Clock tree of etu at a placed stage (4_cts or later), estimated from placement.
# A measurement, not a check: it judges nothing and prints three parts.
#
#   span   the clock nets that reach a register or macro, by the span (HPWL) of their pins, longest first
#   ports  the clock arrival at the registers on port paths, against their mean, for each clock, with the
#          flow's estimate (clock wire on M5 and M6, signal wire on the platform's layers)
#   slew   the worst clock-pin slew of each clock, with every clock wire estimated on M2 and M3, as leaves are
#          routed; trunks are routed on M5 and M6, so this is pessimistic above the leaves
#
#   ETU_CLOCK_DB      database (default: the flow's 4_cts)
#   ETU_CLOCK_CORNER  ss, tt or ff (default ss)
#   ETU_CLOCK_SPANS   how many of the longest spans to print (default 10)

source flow/lib.tcl
source flow/setup.tcl
source scripts/check_lib.tcl

set database [check_setting ETU_CLOCK_DB [stage_db 4_cts]]
set corner [check_setting ETU_CLOCK_CORNER ss]
set span_count [check_setting ETU_CLOCK_SPANS 10]

set_thread_count [check_setting NUM_CORES 4]
read_kit $corner
if {![file readable $database]} {
  puts "error: $database cannot be read"
  exit 1
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/etu_func.sdc
set_parasitics
apply_clock_layers
estimate_parasitics -placement

# Spans of the nets that reach a register or a macro
set spans {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [$master isSequential])} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend spans [list [um $span] [$net getName] $sinks [llength [$net getITerms]]]
}
if {[llength $spans] == 0} {
  puts "error: no clock net reaches a register"
  exit 1
}
puts "span: [llength $spans] clock nets reach registers or macros; the longest:"
foreach row [lrange [lsort -real -decreasing -index 0 $spans] 0 [expr {$span_count - 1}]] {
  lassign $row span name sinks pins
  puts [format "span: %-32s %6.1f um, %3d register or macro pins of %3d" $name $span $sinks $pins]
}

# Clock arrival at the registers on port paths
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name ni {scan_en test_mode tclk_rst_n presetn} && ![string match scan_* $name]} {
    lappend inputs $port
  }
}
set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_name $port}] scan_*]
set registers [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  dict set registers [get_full_name $cell] $cell
}
foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100] {
  set cell [get_cells -of_objects [get_property $path startpoint]]
  dict set registers [get_full_name $cell] $cell
}
foreach clock {tclk pclk} {
  set arrivals {}
  dict for {name cell} $registers {
    set pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $pins] == 0} {
      continue
    }
    set clocks [get_property [lindex $pins 0] clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    lappend arrivals [list [get_property [lindex $pins 0] arrival_max_rise] $name]
  }
  if {[llength $arrivals] == 0} {
    puts "error: no register on a port path of $clock"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap row $arrivals {lindex $row 0}]] / double([llength $arrivals])}]
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] early early_name
  lassign [lindex $arrivals end] late late_name
  puts [format "ports: %s %d registers, mean arrival %.1f ps, earliest %.1f (%s), latest %.1f (%s), at most %.1f ps from the mean (%s)" \
    $clock [llength $arrivals] $mean $early $early_name $late $late_name [expr {max($mean - $early, $late - $mean)}] $corner]
}

# Every clock wire on M2 and M3 for the slew, as the leaves are routed
set_wire_rc -clock -layers {M2 M3}
estimate_parasitics -placement

# Slew at register and macro clock pins
foreach clock {tclk pclk} {
  set worst -1
  set worst_pin {}
  set count 0
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    puts "error: no register clock pin of $clock"
    exit 1
  }
  puts [format "slew: %s %d pins, worst %.1f ps at %s (%s, clock wire on M2 and M3)" $clock $count $worst $worst_pin $corner]
}
