# Trial of the etu abstract in a top

source flow/kit.tcl

set handoff_dir $::env(ETU_HANDOFF)
set trial_dir $::env(ETU_TRIAL_DIR)
set mismatches {}

proc read_text {path} {
  if {![file readable $path]} {
    error "handoff-trial: cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc mismatch {message} {
  lappend ::mismatches $message
  puts "handoff-trial: MISMATCH $message"
}

# Write the wrapper netlist from the port declarations of the netlist
set text [read_text $handoff_dir/etu.v]
set header_end [string first ";" $text]
set declarations {}
foreach line [split [string range $text [expr {$header_end + 1}] end] "\n"] {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;\s*$} $line -> direction range name]} {
    lappend declarations $direction $range $name
  } elseif {[string trim $line] ne ""} {
    break
  }
}
if {![llength $declarations]} {
  error "handoff-trial: no port declarations in $handoff_dir/etu.v"
}
set names {}
set lines {}
set connections {}
foreach {direction range name} $declarations {
  lappend names $name
  if {$range ne ""} {
    set range "$range "
  }
  lappend lines "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set channel [open $trial_dir/etu_wrapper.v w]
puts $channel "module etu_wrapper ([join $names {, }]);"
puts $channel [join $lines "\n"]
puts $channel "  etu u_etu ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel
puts "handoff-trial: wrapper with [llength $names] ports written to $trial_dir/etu_wrapper.v"

# Read the kit's technology LEF and the abstract
foreach lef [list [lindex [lef_files] 0] $handoff_dir/etu.lef] {
  if {![file readable $lef]} {
    error "handoff-trial: cannot read $lef"
  }
  read_lef $lef
}
set master [[ord::get_db] findMaster etu]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "handoff-trial: the abstract has no BLOCK macro etu"
}
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
puts [format "handoff-trial: abstract etu is %.3f x %.3f um with %d pins" \
  [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] [llength [$master getMTerms]]]

# Link the wrapper and place the block in a die with 20 um around it
read_verilog $trial_dir/etu_wrapper.v
link_design etu_wrapper
set top [ord::get_db_block]
set layer [$tech findLayer $reserved_layer]
set pitch [$layer getPitch]

# Keep the origin on the reserved layer's pitch, so that the block's tracks line up with the top's
set origin_x [expr {round(20.0 * $units / $pitch) * $pitch}]
set origin_y [expr {20 * $units}]
set die_width [expr {[$master getWidth] + 2 * $origin_x}]
set die_height [expr {[$master getHeight] + 2 * $origin_y}]
$top setDieArea [odb::new_Rect 0 0 $die_width $die_height]
set inst [$top findInst u_etu]
$inst setOrigin $origin_x $origin_y
$inst setPlacementStatus FIRM
source $platform_dir/openRoad/make_tracks.tcl
set box [$inst getBBox]
puts [format "handoff-trial: u_etu placed at (%.3f, %.3f) in a die of %.3f x %.3f um" \
  [expr {double($origin_x) / $units}] [expr {double($origin_y) / $units}] \
  [expr {double($die_width) / $units}] [expr {double($die_height) / $units}]]

# Read the port tables of the interface document: names, directions, widths and edges
set text [read_text doc/interface.rst]
set start [string first "\nPorts\n=====" $text]
if {$start < 0} {
  error "handoff-trial: doc/interface.rst has no section Ports"
}
set start [string first "\n" $text [expr {$start + 8}]]
set end [string first "\n=====" $text $start]
set section [string range $text $start [expr {$end < 0 ? "end" : $end}]]
set ports {}
set edges {}
set row {}
foreach line [split $section "\n"] {
  if {[regexp {^\.\. list-table::\s*(.*)$} $line -> title]} {
    if {[regexp {\((east|west|north|south) edge} $title -> side]} {
      set edges [list * $side]
    } elseif {[regexp {links (\d) and (\d) (north|south), links (\d) and (\d) (north|south)} $title -> a b side_ab c d side_cd]} {
      set edges [list $a $side_ab $b $side_ab $c $side_cd $d $side_cd]
    } else {
      error "handoff-trial: no edge in the port table \"$title\""
    }
  } elseif {[regexp {^\s*\* - ``(\w+)``} $line -> name]} {
    set row [list $name]
  } elseif {[llength $row] && [regexp {^\s+- (.*)$} $line -> field]} {
    lappend row $field
    if {[llength $row] == 3} {
      lassign $row name direction width
      foreach {index side} $edges {
        set port [expr {$index eq "*" ? $name : [string map [list N $index] $name]}]
        dict set ports $port [list $direction $width $side]
      }
      set row {}
    }
  }
}
if {[dict size $ports] < 40} {
  error "handoff-trial: read only [dict size $ports] ports from doc/interface.rst"
}
puts "handoff-trial: doc/interface.rst gives [dict size $ports] ports"

# Read the pin layers that the integration notes give
set notes [read_text doc/integration.rst]
set layers {}
foreach {prefix pattern} {fab_ {Fabric pins sit on (M\d) and (M\d)} link {Link pins sit on (M\d) and (M\d)}} {
  if {![regexp $pattern $notes -> first second]} {
    error "handoff-trial: doc/integration.rst states no layers for the $prefix pins"
  }
  dict set layers $prefix [list $first $second]
}
if {![regexp {``VDD`` and ``VSS``, with pins on (M\d)} $notes -> supply_layer]} {
  error "handoff-trial: doc/integration.rst states no layer for the supply pins"
}

# Find the side and layers of every pin of the placed block
set pin_sides {}
set pin_layers {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  set pin [$mterm getName]
  set sides {}
  set used {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set x0 [expr {[$shape xMin] + $origin_x}]
      set y0 [expr {[$shape yMin] + $origin_y}]
      set x1 [expr {[$shape xMax] + $origin_x}]
      set y1 [expr {[$shape yMax] + $origin_y}]
      set side inside
      if {$x0 == [$box xMin]} {
        set side west
      } elseif {$x1 == [$box xMax]} {
        set side east
      } elseif {$y0 == [$box yMin]} {
        set side south
      } elseif {$y1 == [$box yMax]} {
        set side north
      }
      if {$side ni $sides} {
        lappend sides $side
      }
      set name [[$shape getTechLayer] getName]
      if {$name ni $used} {
        lappend used $name
      }
    }
  }
  dict set pin_sides $pin $sides
  dict set pin_layers $pin [lsort $used]
}

# Compare every documented port with its pins
set counted {}
dict for {port fields} $ports {
  lassign $fields direction width side
  set bits [lsort -dictionary [dict keys $pin_sides "$port\\\[*\\\]"]]
  if {![llength $bits] && [dict exists $pin_sides $port]} {
    set bits [list $port]
  }
  if {![llength $bits]} {
    mismatch "$port: documented, but the abstract has no pin"
    continue
  }
  if {[string is integer -strict $width] && [llength $bits] != $width} {
    mismatch "$port: [llength $bits] pins, documented $width bits"
  }
  set lef_direction [dict get {in INPUT out OUTPUT} $direction]
  set used {}
  foreach bit $bits {
    lappend counted $bit
    set mterm [$master findMTerm $bit]
    if {[$mterm getIoType] ne $lef_direction} {
      mismatch "$bit: [$mterm getIoType], documented $direction"
    }
    if {[dict get $pin_sides $bit] ne $side} {
      mismatch "$bit: on [join [dict get $pin_sides $bit] {, }], documented $side"
    }
    foreach name [dict get $pin_layers $bit] {
      if {$name ni $used} {
        lappend used $name
      }
    }
  }
  foreach {prefix allowed} $layers {
    if {[string match $prefix* $port]} {
      foreach name $used {
        if {$name ni $allowed} {
          mismatch "$port: a pin on $name, documented [join $allowed { and }]"
        }
      }
    }
  }
  puts [format "handoff-trial: %-16s %-3s %4d pins on %-5s %s" $port $direction [llength $bits] $side [lsort $used]]
}

# Every other pin must be a supply on its documented layer
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  if {$pin in $counted} {
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    puts "handoff-trial: supply $pin on [dict get $pin_layers $pin]"
    if {[dict get $pin_layers $pin] ne $supply_layer} {
      mismatch "$pin: supply on [dict get $pin_layers $pin], documented $supply_layer"
    }
  } else {
    mismatch "$pin: in the abstract, but not in doc/interface.rst"
  }
}

# Find the top's tracks on the reserved layer that a wire can use over the block
set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set blocked {}
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq $reserved_layer} {
    lappend blocked [list [expr {[$obstruction xMin] + $origin_x}] [expr {[$obstruction xMax] + $origin_x}]]
  }
}
if {![llength $blocked]} {
  error "handoff-trial: the abstract has no $reserved_layer obstruction"
}
set tracks 0
set free {}
foreach x [[$top findTrackGrid $layer] getGridX] {
  if {$x < [$box xMin] || $x > [$box xMax]} {
    continue
  }
  incr tracks
  set open 1
  foreach span $blocked {
    lassign $span x0 x1
    if {$x0 < $x + $keep && $x1 > $x - $keep} {
      set open 0
      break
    }
  }
  if {$open} {
    lappend free $x
  }
}
set group [expr {$reserved_every * $pitch}]
puts [format "handoff-trial: %d of %d %s tracks over the block are open to a %.3f um wire with its spacing" \
  [llength $free] $tracks $reserved_layer [expr {[$layer getWidth] / double($units)}]]
if {![llength $free]} {
  mismatch "no $reserved_layer track over the block is open"
} else {
  set steps {}
  foreach previous [lrange $free 0 end-1] next [lrange $free 1 end] {
    dict incr steps [expr {$next - $previous}]
  }
  if {[dict keys $steps] ne [list $group]} {
    mismatch "open $reserved_layer tracks are not every $reserved_every tracks, with [dict size $steps] different steps between them"
  } elseif {[lindex $free 0] - [$box xMin] >= $group || [$box xMax] - [lindex $free end] >= $group} {
    mismatch "open $reserved_layer tracks do not span the block"
  } else {
    puts [format "handoff-trial: open %s tracks every %.3f um from %.3f um in the block" \
      $reserved_layer [expr {double($group) / $units}] [expr {double([lindex $free 0] - [$box xMin]) / $units}]]
  }
}

if {[llength $mismatches]} {
  puts "handoff-trial: the abstract disagrees with the documents in [llength $mismatches] places"
  exit 1
}
puts "handoff-trial: the abstract agrees with the documents"
