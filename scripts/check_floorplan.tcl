# Floorplan and scan check of the placed etu

source flow/lib.tcl
source flow/setup.tcl
source flow/scan.tcl

set database [expr {[info exists ::env(ETU_CHECK_DB)] ? $::env(ETU_CHECK_DB) : [stage_db 3_place]}]
set sdc_files [expr {[info exists ::env(ETU_CHECK_SDC)] ? $::env(ETU_CHECK_SDC) : "constraints/etu_func.sdc"}]
set passed 0
set failed 0

proc verdict {name problems {detail ""}} {
  if {[llength $problems] == 0} {
    puts "PASS $name $detail"
    incr ::passed
  } else {
    puts "FAIL $name: [llength $problems] problems $detail"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    incr ::failed
  }
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set_thread_count 4
read_kit ss
read_db $database
puts "checking $database"
set die [box_list [[block] getDieArea]]
set core [box_list [[block] getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# Utilization: cells, taps and macros over the core, padding excluded
set std_area 0
set macro_area 0
set cells 0
set slvt 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set percent [expr {100.0 * ($std_area + $macro_area) / $core_area}]
# The outline is fixed where the top has placed it, so only a core fuller than the routed block's target fails,
# the clock tree and hold repair adding about 3.5% of the core after placement
set high [expr {100 * $utilization + 2}]
verdict utilization [expr {$percent > $high ? [list [format "%.2f%% over %.0f%%" $percent $high]] : {}}] [format "%.2f%%, target %.0f%% after routing" $percent [expr {100 * $utilization}]]
set share [expr {100.0 * $slvt / $cells}]
verdict slvt_share [expr {$share > 100 * $slvt_share_max ? [list [format "%.1f%% of %d cells" $share $cells]] : {}}] [format "%.1f%%" $share]

# Outline
set ratio [expr {double($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
verdict outline [expr {abs($ratio - $aspect_ratio) > 0.005 ? [list [format "height/width %.4f" $ratio]] : {}}] [format "%.4f" $ratio]
lassign $die_size fixed_width fixed_height
set die_width [expr {double($die_x1 - $die_x0) / [[block] getDbUnitsPerMicron]}]
set die_height [expr {double($die_y1 - $die_y0) / [[block] getDbUnitsPerMicron]}]
verdict fixed_outline [expr {abs($die_width - $fixed_width) > 0.001 || abs($die_height - $fixed_height) > 0.001 ? [list [format "die %.3f x %.3f um" $die_width $die_height]] : {}}] [format "%.3f x %.3f um" $die_width $die_height]

# Macros: placed, inside the core, on the row and site grid, apart, with halos and no rows or cells in them
set site_width [dbu 0.054]
set row_height [dbu 0.27]
set halo [dbu $macro_halo]
set problems {}
set halo_problems {}
set macros [macro_insts]
set macro_boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [box_list [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend problems "$name lies outside the core"
  }
  if {($x0 - $core_x0) % $site_width || ($y0 - $core_y0) % $row_height} {
    lappend problems "$name is off the placement grid at ([um $x0], [um $y0])"
  }
  foreach {other other_box} $macro_boxes {
    if {[overlaps $box $other_box]} {
      lappend problems "$name overlaps $other"
    }
  }
  lappend macro_boxes $name $box
  set halo_box [$inst getHalo]
  if {$halo_box eq "NULL" || min([$halo_box xMin], [$halo_box yMin], [$halo_box xMax], [$halo_box yMax]) < $halo} {
    lappend halo_problems "$name has no halo of $macro_halo um"
  }
}
verdict macros_legal $problems "[llength $macros] macros"

# Keep-outs: no row and no cell within a macro's halo
foreach {name box} $macro_boxes {
  lassign $box x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
  foreach row [[block] getRows] {
    if {[overlaps $keep_out [box_list [$row getBBox]]]} {
      lappend halo_problems "a row enters the keep-out of $name"
      break
    }
  }
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_list [$inst getBBox]]
  foreach {name macro_box} $macro_boxes {
    lassign $macro_box x0 y0 x1 y1
    if {[overlaps $box [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]]} {
      lappend halo_problems "[$inst getName] lies in the keep-out of $name"
    }
  }
}
verdict macro_halos $halo_problems

# Orientation: each unit's data macros face each other across its channel, and its small macro faces into that channel
set problems {}
set units [dict create]
foreach inst $macros {
  lassign [macro_role $inst] kind index role
  dict set units $kind$index $role $inst
}
set channel_of [dict create]
dict for {unit roles} $units {
  set lo [dict get $roles u_data_lo]
  set hi [dict get $roles u_data_hi]
  set lo_box [$lo getBBox]
  set hi_box [$hi getBBox]
  if {[$lo_box xMax] >= [$hi_box xMin]} {
    lappend problems "$unit: u_data_lo is not west of u_data_hi"
  }
  if {[pin_edge $lo] ne "east"} {
    lappend problems "$unit: u_data_lo pins face [pin_edge $lo]"
  }
  if {[pin_edge $hi] ne "west"} {
    lappend problems "$unit: u_data_hi pins face [pin_edge $hi]"
  }
  set channel [list [$lo_box xMax] [$hi_box xMin]]
  dict set channel_of $unit $channel
  foreach role {u_tags u_header} {
    if {![dict exists $roles $role]} {
      continue
    }
    set small [dict get $roles $role]
    set box [$small getBBox]
    set edge [pin_edge $small]
    set room [expr {$edge eq "west" ? [$box xMin] - [lindex $channel 0] : [lindex $channel 1] - [$box xMax]}]
    if {[$box xMin] < [lindex $channel 0] || [$box xMax] > [lindex $channel 1] || $edge ni {west east} || $room < 2 * $halo} {
      lappend problems "$unit: $role does not face into its channel (pins $edge)"
    }
  }
}
verdict macro_orientation $problems "[dict size $units] units"

# Pins: links 0 and 1 north over their channel, 2 and 3 south, fabric west, the rest east
set problems {}
set layer_problems {}
set top_level [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend problems "$name is not placed"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_problems "pin $name on [[$shape getTechLayer] getName]"
      }
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {[regexp {^link(\d)_} $name -> link]} {
    set expected [expr {$link < 2 ? "north" : "south"}]
    lassign [dict get $channel_of link$link] x0 x1
    if {$x < $x0 || $x > $x1} {
      lappend problems "$name lies outside the channel of link $link"
    }
  } elseif {[string match fab_* $name]} {
    set expected west
  } else {
    set expected east
  }
  if {$edge ne $expected} {
    lappend problems "$name on the $edge edge, expected $expected"
  }
}
verdict pin_edges $problems "[llength [[block] getBTerms]] ports"

# Signal layers: settings, pins and any signal wire on M1 to M7
if {[lindex $signal_layers 1] ne "M7" || [lindex $clock_layers 1] ne "M6"} {
  lappend layer_problems "flow settings route signals to [lindex $signal_layers 1] and clocks to [lindex $clock_layers 1]"
}
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getGeometricShapes] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend layer_problems "[$net getName] has wire on [[$shape getTechLayer] getName]"
      break
    }
  }
}
verdict signal_layers $layer_problems

# Reserved tracks: obstructed, and no block shape on them
set problems {}
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set half [expr {[$m7 getWidth] / 2}]
set blocked {}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set reserved [reserved_tracks]
foreach x $reserved {
  if {![dict exists $blocked $x]} {
    lappend problems "reserved track at [um $x] um is not obstructed"
  }
}
set m7_shapes {}
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      if {$m7 in $layers} {
        lappend m7_shapes [list [$box xMin] [$box xMax] [$net getName]]
      }
    }
  }
}
set group [[odb::dbIntProperty_find [block] reserved_step] getValue]
set first [lindex $reserved 0]
foreach shape $m7_shapes {
  lassign $shape x0 x1 net
  set nearest [expr {$first + round(double(($x0 + $x1) / 2 - $first) / $group) * $group}]
  if {$x0 < $nearest + $half + [$m7 getSpacing] && $x1 > $nearest - $half - [$m7 getSpacing]} {
    lappend problems "$net shape on $reserved_layer at [um $x0] um meets the reserved track at [um $nearest] um"
  }
}
verdict reserved_tracks $problems "[llength $reserved] tracks, [llength $m7_shapes] $reserved_layer power shapes"

# Padding: one free site beside every cell with five or more signal pins
set problems {}
set padded 0
set rows_by_y [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [signal_pin_count $master] [$inst getName]]
}
dict for {y row} $rows_by_y {
  set row [lsort -integer -index 0 $row]
  set count [llength $row]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $row $index] x0 x1 pins name
    if {$pins < $padding_pin_count} {
      continue
    }
    incr padded
    if {$index > 0 && $x0 - [lindex $row $index-1 1] < $padding_sites * $site_width} {
      lappend problems "$name has no free site on its left"
    }
    if {$index < $count - 1 && [lindex $row $index+1 0] - $x1 < $padding_sites * $site_width} {
      lappend problems "$name has no free site on its right"
    }
  }
}
verdict padding $problems "$padded padded cells"

# Scan chains: one per scan_in, at most the limit each, the pclk flops last, no first stage at an end
set problems {}
set chains 0
foreach bterm [[block] getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    incr chains
  }
}
set seen [dict create]
set longest 0

# Scan inputs and ports that a net reaches through buffers and inverters
proc scan_reach {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI"} {
          lappend inputs $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_nets $output
          }
        }
      }
    }
    set nets $next_nets
  }
  return [list $inputs $ports]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set out ""
  while {[llength $members] <= 2 * $chain_limit} {
    lassign [scan_reach $net] inputs ports
    if {[llength $inputs] > 1} {
      lappend problems "chain $chain forks after [llength $members] flops"
    }
    set out [lsearch -inline -glob $ports scan_out*]
    set next [lindex $inputs 0]
    if {$next eq "" || [dict exists $seen [$next getName]]} {
      break
    }
    dict set seen [$next getName] $chain
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  if {$out ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at '$out' after [llength $members] flops"
  }
  if {[llength $members] > $chain_limit} {
    lappend problems "chain $chain has [llength $members] flops"
  }
  set longest [expr {max($longest, [llength $members])}]
  if {[llength $members] && [first_stage [lindex $members end]]} {
    lappend problems "chain $chain ends on [[lindex $members end] getName]"
  }
  set clocks {}
  foreach inst $members {
    lappend clocks [clock_source [$inst findITerm CLK]]
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$chain == $chains - 1 ? "pclk" : "tclk"}]
  if {$clocks ne $expected} {
    lappend problems "chain $chain holds flops of {$clocks}, expected $expected"
  }
}
set flops 0
foreach inst [[block] getInsts] {
  set type [[$inst getMaster] getName]
  if {[string match DFF* $type] || [string match SDF* $type]} {
    incr flops
    if {![dict exists $seen [$inst getName]]} {
      lappend problems "[$inst getName] is on no chain"
    }
  }
}
verdict scan_chains $problems "$chains chains, $flops flops, longest $longest"

# Supplies: every supply pin on a net of its kind
set problems {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend problems "$net_name grid: $message"
  }
  set pin_layers {}
  foreach bterm [[[block] findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "M9"} {
    lappend problems "$net_name pins on {[lsort -unique $pin_layers]}, expected M9"
  }
}
verdict supplies $problems

# Constraints: every pattern of every query matches, and every endpoint is constrained
proc pattern_arguments {arguments} {
  set flags {}
  set patterns {}
  set skip 0
  foreach argument $arguments {
    if {$skip} {
      set skip 0
    } elseif {$argument in {-filter -of_objects}} {
      return [list {} {}]
    } elseif {[string match -* $argument]} {
      if {$argument in {-hierarchical -regexp -nocase}} {
        lappend flags $argument
      }
    } else {
      lappend patterns {*}$argument
    }
  }
  return [list $flags $patterns]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [format {
    lassign [pattern_arguments $args] flags patterns
    foreach pattern $patterns {
      if {[llength [::checked_%1$s -quiet {*}$flags $pattern]] == 0} {
        lappend ::unmatched "%1$s $pattern"
      }
    }
    return [::checked_%1$s {*}$args]
  } $command]
}
set_parasitics
foreach sdc $sdc_files {
  set ::unmatched {}
  read_sdc $sdc
  verdict "sdc_matches [file tail $sdc]" $::unmatched

  # OpenSTA passes no edge through a clock gate whose SE is held at 1, as mode shift holds it, so hold the gates'
  # SE at 0 for this check, which leaves the clock to pass; the signoff command times the gated flip-flops itself
  set gates 0
  suppress_message STA 1521
  foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set_case_analysis 0 [sta::find_pin "[$inst getName]/SE"]
      incr gates
    }
  }
  puts "constraints: SE of $gates clock gates held at 0 for the check of unconstrained endpoints"

  # An endpoint that only a set_max_delay from an asynchronous port reaches is bounded, not unconstrained
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  set problems {}
  set listing ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> listing]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match "unconstrained endpoint*" $listing]} {
      set pins [::checked_get_pins -quiet $name]
      if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} {
        continue
      }
    }
    lappend problems "$listing: $name"
  }
  verdict "constrained [file tail $sdc]" $problems
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
