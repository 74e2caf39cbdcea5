# Clock trunk route of etu

source flow/lib.tcl
source flow/setup.tcl
source flow/trunks.tcl

set_thread_count $::env(NUM_CORES)
foreach lef [lef_files] {
  read_lef $lef
}
read_db [stage_db 4_cts]

# Keep the trunks alone in this session; the signal route of the stage routes every net later
set trunks [clock_trunk_nets]
set keep [dict create]
foreach net $trunks {
  dict set keep [$net getName] 1
}
set removed 0
foreach net [[block] getNets] {
  if {![$net isSpecial] && ![dict exists $keep [$net getName]]} {
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "clock route: [llength $trunks] trunk nets kept, $removed other nets left out"

# Raise the clock ports from M4 to the clock layer that runs along their edge.
# The global router lets a net with a port use the port's layer throughout, so the port nets would run on M4.
# The pin itself stays on M4 in the design, and its gcell gets via guides up to M6 below.
lassign $clock_layers low high
set port_layer [[ord::get_db_tech] findLayer $high]
set port_gcells {}
foreach port $clock_ports {
  set bterm [[block] findBTerm $port]
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $moved $port_layer $x0 $y0 $x1 $y1
      lappend port_gcells [list $port $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    $moved setPlacementStatus PLACED
  }
}

# Close the gcells that the power straps cross on the clock layers, so that no trunk runs along a strap.
# The router leaves a track or two free beside a strap, which the wide strap's spacing takes away again.
set gcell [[block] getGCellTileSize]
set straps 0
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $clock_layers || max([$box getDX], [$box getDY]) < [dbu 10.0]} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {[$box getDX] > [$box getDY]} {
        set y0 [expr {$y0 / $gcell * $gcell}]
        set y1 [expr {($y1 + $gcell - 1) / $gcell * $gcell}]
      } else {
        set x0 [expr {$x0 / $gcell * $gcell}]
        set x1 [expr {($x1 + $gcell - 1) / $gcell * $gcell}]
      }
      odb::dbObstruction_create [block] [$box getTechLayer] $x0 $y0 $x1 $y1
      incr straps
    }
  }
}
puts "clock route: the gcells of $straps straps are closed on [join $clock_layers { and }]"

# Route the trunks on M5 and M6 only
set_routing_layers -signal $low-$high -clock $low-$high
global_route -verbose -congestion_iterations 50 -allow_congestion
check_trunk_guides [clock_trunk_nets]

# Write the guides, with via guides from each clock port's M4 pin up to the trunk
set out [open $build_dir/5_1_clock_guides.txt w]
foreach net [clock_trunk_nets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach entry $port_gcells {
  lassign $entry port layer x y
  set x0 [expr {min($x / $gcell * $gcell, [[[block] getDieArea] xMax] - $gcell)}]
  set y0 [expr {$y / $gcell * $gcell}]
  set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  for {} {$level < [$port_layer getRoutingLevel]} {incr level} {
    set from [[[ord::get_db_tech] findRoutingLayer $level] getName]
    set to [[[ord::get_db_tech] findRoutingLayer [expr {$level + 1}]] getName]
    puts $out [list $port $from $to $x0 $y0 [expr {$x0 + $gcell}] [expr {$y0 + $gcell}]]
  }
}
close $out
puts "clock route: guides in $build_dir/5_1_clock_guides.txt"
