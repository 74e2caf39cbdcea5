# Layout check of the routed etu

source flow/lib.tcl
source flow/setup.tcl
source scripts/check_lib.tcl

set database [check_setting ETU_CHECK_DB [stage_db 6_final]]
set sdc_file [check_setting ETU_CHECK_SDC constraints/etu_func.sdc]
set report_dir [check_setting ETU_CHECK_REPORTS build/checks]

set_thread_count 4
read_kit ss
open_check_db $database
read_sdc $sdc_file
set core [[block] getCoreArea]
set tech [ord::get_db_tech]

# Decode a net's routed wire into shapes: {layer x0 y0 x1 y1 kind}, kind being wire, via or patch
set via_boxes [dict create]
proc via_shapes {via x y} {
  if {![dict exists $::via_boxes $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ::via_boxes $via $boxes
  }
  set shapes {}
  foreach box [dict get $::via_boxes $via] {
    lassign $box layer x0 y0 x1 y1
    lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] via]
  }
  return $shapes
}

# One decoder serves every net, since SWIG frees a decoder badly when it is made and deleted per net
set decoder [odb::dbWireDecoder]
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder $::decoder
  $decoder begin $wire
  set shapes {}
  set layer NULL
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set point {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set next [lrange [$decoder getPoint] 0 1]
        if {[llength $point] && $next ne $point} {
          lassign $point x0 y0
          lassign $next x1 y1
          set half [expr {[$layer getWidth] / 2}]
          lappend shapes [list [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] wire]
        }
        set point $next
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lassign $point x y
        lappend shapes {*}[via_shapes [$decoder getTechVia] $x $y]
        set layer [$decoder getLayer]
      } \
      $odb::dbWireDecoder_VIA {
        lassign $point x y
        lappend shapes {*}[via_shapes [$decoder getVia] $x $y]
        set layer [$decoder getLayer]
      } \
      $odb::dbWireDecoder_RECT {
        # Tcl cannot read a patch's offsets from the decoder, so the patch is taken as a square of the layer's width at its point
        lassign $point x y
        set half [expr {[$layer getWidth] / 2}]
        lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] patch]
      }
  }
  return $shapes
}

# Utilization: standard cells, taps and macros over the core, padding, fill and decap excluded
set std_area 0.0
set macro_area 0.0
set spacer_area 0.0
set cells 0
set slvt 0
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
    if {![physical_only $master]} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
# The outline is fixed where the top has placed it, so a smaller block is reported below the target, and only
# a fuller core than the target and its 2 points fails
set utilization_band 2.0
set percent [expr {100.0 * ($std_area + $macro_area) / $core_area}]
set high [expr {100 * $utilization + $utilization_band}]
set square [expr {double([[block] getDbUnitsPerMicron]) ** 2}]
set detail [format "%.2f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2, fill and decap %.0f um2 left out)" \
  $percent [expr {$std_area / $square}] [expr {$macro_area / $square}] [expr {$core_area / $square}] [expr {$spacer_area / $square}]]
verdict utilization [expr {$percent > $high ? [list [format "%.2f%% over %.0f%%" $percent $high]] : {}}] "$detail, target [expr {round(100 * $utilization)}]%"

# Vt mix: SLVT cells against every placed cell but taps, fill and decap
if {$cells == 0} {
  verdict slvt_share [list "no placed cells"]
} else {
  set share [expr {100.0 * $slvt / $cells}]
  verdict slvt_share [expr {$share > 100 * $slvt_share_max ? [list [format "%.1f%% over %.0f%%" $share [expr {100 * $slvt_share_max}]]] : {}}] \
    [format "%.1f%% (%d SLVT of %d cells)" $share $slvt $cells]
}

# Hold-fix buffers, which repair_timing names holdN
set hold_fix 0
foreach inst [[block] getInsts] {
  if {[$inst isPlaced] && [regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_fix
  }
}
verdict hold_fix [expr {$hold_fix > $hold_fix_max ? [list "$hold_fix hold-fix cells, over $hold_fix_max"] : {}}] "$hold_fix hold-fix cells"

# Clock layers: each clock net's wire per layer, and every trunk on M5 and M6 apart from pin access
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc near_pin {shape boxes reach} {
  lassign $shape layer x0 y0 x1 y1
  foreach box $boxes {
    lassign $box px0 py0 px1 py1
    if {$x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} {
      return 1
    }
  }
  return 0
}

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [string match M* [$layer getName]]} {
    lappend routing_layers [$layer getName]
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}

# A shape of a trunk off M5 and M6 counts as pin access only within this distance of one of the net's own pins.
# It is the reach of a via stack from a clock cell's M1 pin to the first M5 track clear of a strap pair.
set pin_reach_um 0.32
set reach [dbu $pin_reach_um]
file mkdir $report_dir
set report_path $report_dir/clock_layers.txt
set report [open $report_path w]
puts $report [format "%-40s %-5s %-5s %s" net clock kind [join [lmap layer $routing_layers {format %8s $layer}] " "]]
set problems {}
set off_layer 0.0
set trunks 0
set leaves 0
foreach port [lsort -unique $clock_ports] {
  if {[catch {clock_tree $port} tree]} {
    lappend problems $tree
    continue
  }
  if {[llength [dict get $tree cells]] == 0} {
    lappend problems "$port has no clock tree: its port net drives [llength [dict get $tree sinks]] sinks directly"
  }
  foreach iterm [dict get $tree others] {
    lappend problems "$port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which is neither a tree cell nor a clock pin"
  }
  set totals [dict create trunk {} leaf {}]
  dict for {net leaf} [dict get $tree nets] {
    set kind [expr {$leaf ? "leaf" : "trunk"}]
    incr [expr {$leaf ? "leaves" : "trunks"}]
    set shapes [wire_shapes $net]
    if {[llength $shapes] == 0} {
      lappend problems "$kind net [$net getName] of $port has no routed wire"
    }
    set lengths [dict create]
    foreach layer $routing_layers {
      dict set lengths $layer 0.0
    }
    set boxes [pin_boxes $net]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1 type
      if {$type eq "wire"} {
        set length [um [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]]
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
        dict set totals $kind $layer [expr {([dict exists $totals $kind $layer] ? [dict get $totals $kind $layer] : 0.0) + $length}]
      }
      if {!$leaf && $layer ni $clock_layers && ![near_pin $shape $boxes $reach]} {
        if {$type eq "wire"} {
          set off_layer [expr {$off_layer + $length}]
        }
        lappend problems [format "trunk %s: %s %s at (%.3f, %.3f) is over %.2f um from its pins" \
          [$net getName] $layer $type [um $x0] [um $y0] $pin_reach_um]
      }
    }
    puts $report [format "%-40s %-5s %-5s %s" [$net getName] $port $kind \
      [join [lmap layer $routing_layers {format %8.2f [dict get $lengths $layer]}] " "]]
  }
  foreach kind {trunk leaf} {
    set parts {}
    dict for {layer length} [dict get $totals $kind] {
      if {$length > 0} {
        lappend parts [format "%s %.1f" $layer $length]
      }
    }
    if {[llength $parts] == 0} {
      lappend parts none
    }
    puts "clock $port: $kind wire in um: [join [lsort $parts] {, }]"
  }
}
close $report
puts "clock layers: $report_path"
verdict clock_layers $problems [format "%d trunk and %d leaf nets, %.1f um of trunk wire off %s" $trunks $leaves $off_layer [join $clock_layers " and "]]

# Padding: one free site beside every cell with five or more signal pins; fill and decap may stand in it
set site_width [dbu 0.054]
set problems {}
set padded 0
set filled 0
set rows_by_y [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set pins [expr {[$master getType] eq "CORE" ? [signal_pin_count $master] : 0}]
  set spacer [expr {[$master getType] eq "CORE_SPACER"}]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] $pins [$inst getName] $spacer]
}
dict for {y row} $rows_by_y {
  set row [lsort -integer -index 0 [lsearch -all -inline -index 4 $row 0]]
  set count [llength $row]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $row $index] x0 x1 pins name
    if {$pins < $padding_pin_count} {
      continue
    }
    incr padded
    if {$index > 0} {
      lassign [lindex $row $index-1] left_x0 left_x1 left_pins left_name
      if {$x0 - $left_x1 < $padding_sites * $site_width} {
        lappend problems "$name abuts $left_name on its left at ([um $x0], [um $y]) um"
      }
    }
    if {$index < $count - 1} {
      lassign [lindex $row $index+1] right_x0 right_x1 right_pins right_name
      if {$right_x0 - $x1 < $padding_sites * $site_width} {
        lappend problems "$name abuts $right_name on its right at ([um $x1], [um $y]) um"
      }
    }
  }
}
verdict padding $problems "$padded padded cells, $padding_sites site each side"

# Reserved tracks: no wire, via, pin, fill or cell shape of any net on a reserved track
set m7 [$tech findLayer $reserved_layer]
set problems {}
set shapes_seen 0
if {[odb::dbIntProperty_find [block] reserved_origin] eq "NULL" || [odb::dbIntProperty_find [block] reserved_step] eq "NULL"} {
  verdict reserved_tracks [list "the database holds no reserved_origin and reserved_step"]
} else {
  set reserved [reserved_tracks]
  set first [lindex $reserved 0]
  set last [lindex $reserved end]
  set group [[odb::dbIntProperty_find [block] reserved_step] getValue]
  set keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]

  # Report a shape that comes closer to a reserved track than a legal wire on it could
  proc meets_track {x0 x1 what} {
    incr ::shapes_seen
    set low [expr {$x0 - $::keep}]
    set index [expr {($low - $::first) / $::group + 1}]
    set track [expr {$::first + max(0, $index) * $::group}]
    if {$track <= $low} {
      set track [expr {$track + $::group}]
    }
    if {$track < $x1 + $::keep && $track <= $::last} {
      lappend ::problems "$what from [um $x0] to [um $x1] um meets the reserved track at [um $track] um"
    }
  }

  foreach net [[block] getNets] {
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1 type
      if {$layer eq $reserved_layer} {
        meets_track $x0 $x1 "[$net getName] $type"
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach shape [via_shapes $via $x $y] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer eq $reserved_layer} {
              meets_track $x0 $x1 "[$net getName] special via"
            }
          }
        } elseif {[$box getTechLayer] eq $m7} {
          meets_track [$box xMin] [$box xMax] "[$net getName] special wire"
        }
      }
    }
  }
  foreach bterm [[block] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          meets_track [$box xMin] [$box xMax] "pin [$bterm getName]"
        }
      }
    }
  }
  foreach fill [[block] getFills] {
    if {[$fill getTechLayer] eq $m7} {
      set box [$fill getRect]
      meets_track [$box xMin] [$box xMax] "fill"
    }
  }

  # Cells reach the reserved layer only if their master draws on it
  set drawn {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![dict exists $drawn $master]} {
      set layers {}
      foreach obstruction [$master getObstructions] {
        lappend layers [$obstruction getTechLayer]
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend layers [$box getTechLayer]
          }
        }
      }
      dict set drawn $master [expr {$m7 in $layers}]
    }
    if {[dict get $drawn $master]} {
      set box [$inst getBBox]
      meets_track [$box xMin] [$box xMax] "cell [$inst getName]"
    }
  }
  verdict reserved_tracks $problems "[llength $reserved] tracks every [um $group] um from [um $first] um, $shapes_seen $reserved_layer shapes"
}

finish
