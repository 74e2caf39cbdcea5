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

# Read the pin table of the integration guide
set guide [expr {[info exists ::env(ETU_GUIDE)] ? $::env(ETU_GUIDE) : "doc/integration.rst"}]
set lines [split [read_text $guide] "\n"]
set start [lsearch -regexp $lines {^\.\. list-table:: Pins by edge\s*$}]
if {$start < 0} {
  error "handoff-trial: $guide has no table Pins by edge"
}
set table {}
foreach line [lrange $lines [expr {$start + 1}] end] {
  if {[regexp {^\S} $line]} {
    break
  }
  if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
    lappend table [list [string trim $cell]]
  } elseif {[llength $table] && [regexp {^\s+- (.*)$} $line -> cell]} {
    set row [lindex $table end]
    lappend row [string trim $cell]
    lset table end $row
  } elseif {[string trim $line] ne "" && ([llength $table] || ![regexp {^\s+:[\w-]+:} $line])} {
    error "handoff-trial: cannot parse the line \"[string trim $line]\" of the table Pins by edge in $guide"
  }
}
set header [lindex $table 0]
foreach {column title} {edge_column Edge ports_column Ports layers_column Layers} {
  set $column [lsearch -exact $header $title]
  if {[set $column] < 0} {
    error "handoff-trial: the table Pins by edge in $guide has no column $title"
  }
}
if {[llength $table] < 2} {
  error "handoff-trial: the table Pins by edge in $guide has no rows"
}

# Turn each row into its side, port groups and layers
set edge_sides {west west east east north north south south {over the core} inside}
set word_groups {APB apb_ resets {tclk_rst_n presetn}}
set guide_rows {}
foreach row [lrange $table 1 end] {
  if {[llength $row] != [llength $header]} {
    error "handoff-trial: the row \"[join $row { | }]\" in $guide has [llength $row] of [llength $header] columns"
  }
  set edge [lindex $row $edge_column]
  if {![dict exists $edge_sides $edge]} {
    error "handoff-trial: unknown edge \"$edge\" in $guide"
  }
  set side [dict get $edge_sides $edge]
  set groups {}
  foreach item [split [lindex $row $ports_column] ","] {
    set item [string trim $item]
    if {[regexp {^``(\w+)``$} $item -> name]} {
      lappend groups $name
    } elseif {[dict exists $word_groups $item]} {
      lappend groups {*}[dict get $word_groups $item]
    } else {
      error "handoff-trial: unknown port group \"$item\" on the $edge edge in $guide"
    }
  }
  set allowed [regexp -all -inline {[^\s,]+} [regsub -all {\s+and\s+} [lindex $row $layers_column] ","]]
  if {![llength $allowed]} {
    error "handoff-trial: no layer for the $edge edge in $guide"
  }
  foreach name $allowed {
    set tech_layer [$tech findLayer $name]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
      error "handoff-trial: unknown layer \"$name\" for the $edge edge in $guide"
    }
  }
  lappend guide_rows [list $edge $side $groups $allowed]
}
puts "handoff-trial: $guide gives [llength $guide_rows] rows of pins by edge"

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
  puts [format "handoff-trial: %-16s %-3s %4d pins on %-5s %s" $port $direction [llength $bits] $side [lsort $used]]
}

# Every other pin must be a supply
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  if {$pin in $counted} {
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    puts "handoff-trial: supply $pin on [dict get $pin_layers $pin]"
  } else {
    mismatch "$pin: in the abstract, but not in doc/interface.rst"
  }
}

# Compare every row of the guide's pin table with the pins of its groups
set pin_rows {}
foreach row $guide_rows {
  lassign $row edge side groups allowed
  set row_layers {}
  foreach group $groups {
    set pins {}
    foreach pin [dict keys $pin_sides] {
      set base [regsub {\[\d+\]$} $pin ""]
      if {[string index $group end] eq "_" ? [string match $group* $base] : $base eq $group} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      mismatch "$group: on the $edge edge in $guide, but the abstract has no pin"
      continue
    }
    set sides {}
    set layers {}
    foreach pin $pins {
      if {[dict exists $pin_rows $pin]} {
        mismatch "$pin: in the rows of both the [dict get $pin_rows $pin] and the $edge edge in $guide"
      }
      dict set pin_rows $pin $edge
      dict incr sides [join [dict get $pin_sides $pin] {, }]
      foreach name [dict get $pin_layers $pin] {
        dict incr layers $name
        if {$name ni $row_layers} {
          lappend row_layers $name
        }
      }
    }
    dict for {found count} $sides {
      if {$found ne $side} {
        mismatch "$group: $count pins on $found, the guide gives the $edge edge"
      }
    }
    dict for {name count} $layers {
      if {$name ni $allowed} {
        mismatch "$group: $count pins on $name, the guide gives [join $allowed { and }]"
      }
    }
    puts [format "handoff-trial: %-13s %-12s %4d pins on %s" $edge $group [llength $pins] [lsort [dict keys $layers]]]
  }
  foreach name $allowed {
    if {$name ni $row_layers} {
      mismatch "$edge edge: the guide gives $name, but no pin of [join $groups {, }] is on it"
    }
  }
}
set unlisted {}
foreach pin [dict keys $pin_sides] {
  if {![dict exists $pin_rows $pin]} {
    dict incr unlisted [regsub {\[\d+\]$} $pin ""]
  }
}
dict for {base count} $unlisted {
  mismatch "$base: $count pins in no row of the table Pins by edge in $guide"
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
