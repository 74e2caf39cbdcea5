# Trial detailed route of the clock trunks of etu alone

source flow/lib.tcl
source flow/setup.tcl
source flow/trunks.tcl

set_thread_count $::env(NUM_CORES)
foreach lef [lef_files] {
  read_lef $lef
}
read_db [stage_db 5_1_grt]

# Hold every other net out of this route.
# A special net is not routed, so each one is marked special for the session and loses its guides until the end.
set trunks [clock_trunk_nets]
set keep [dict create]
foreach net $trunks {
  dict set keep [$net getName] 1
}
set held {}
set stash [dict create]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [dict exists $keep [$net getName]]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  dict set stash [$net getName] $guides
  $net clearGuides
  $net setSpecial
  lappend held $net
}
puts "trunk route: [llength $trunks] trunk nets, [llength $held] other nets held out"

# Optionally cut each trunk guide below M5 to the pins that it serves, grown by a reach
if {[info exists ::env(ETU_TRUNK_GUIDE_REACH)]} {
  set reach [dbu $::env(ETU_TRUNK_GUIDE_REACH)]
  set cut 0
  foreach net $trunks {
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getName] in $clock_layers} {
        continue
      }
      set box [$guide getBox]
      set x0 [$box xMax]; set y0 [$box yMax]; set x1 [$box xMin]; set y1 [$box yMin]
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$px1 < [$box xMin] || $px0 > [$box xMax] || $py1 < [$box yMin] || $py0 > [$box yMax]} {
          continue
        }
        set x0 [expr {min($x0, $px0 - $reach)}]; set y0 [expr {min($y0, $py0 - $reach)}]
        set x1 [expr {max($x1, $px1 + $reach)}]; set y1 [expr {max($y1, $py1 + $reach)}]
      }
      if {$x0 >= $x1} {
        continue
      }
      set x0 [expr {max($x0, [$box xMin])}]; set y0 [expr {max($y0, [$box yMin])}]
      set x1 [expr {min($x1, [$box xMax])}]; set y1 [expr {min($y1, [$box yMax])}]
      set via [$guide getViaLayer]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
      incr cut
    }
  }
  puts "trunk route: $cut trunk guides below [lindex $clock_layers 0] cut to their pins and $::env(ETU_TRUNK_GUIDE_REACH) um"
}

# Optionally route the trunks on the clock layers alone, with M1 as the via-access layer.
# Below M5 the router then has no planar edge, so that only a via stack can reach a pin.
# The router stops on a guide outside that range (DRT-0155), so each trunk guide off M5 and M6 is moved onto both.
set route_args {}
set route_layers [join $signal_layers -]
if {[info exists ::env(ETU_TRUNK_CLOCK_LAYERS_ONLY)]} {
  lassign $clock_layers low high
  set tech [ord::get_db_tech]
  set access M1
  set moved 0
  foreach net $trunks {
    # Read every guide before changing any, since a change invalidates the net's guide list
    set off {}
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni $clock_layers} {
        set box [$guide getBox]
        lappend off [list $guide [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach entry $off {
      lassign $entry guide x0 y0 x1 y1
      odb::dbGuide_destroy $guide
      foreach layer $clock_layers {
        set target [$tech findLayer $layer]
        odb::dbGuide_create $net $target $target [odb::new_Rect $x0 $y0 $x1 $y1] 0
      }
      incr moved
    }
  }
  puts "trunk route: $moved trunk guides off $low and $high moved onto both; routing on $low-$high with via access on $access"
  set route_args [list -via_access_layer $access]
  set route_layers $low-$high
}

# Optionally fence the trunks in: below the clock layers, obstructions cover the whole die but a window around each trunk pin,
# the pin grown by a reach, and the route stops at the upper clock layer.
# A trunk can then leave M5 and M6 only for a pin's own via stack, within the reach of the pin.
if {[info exists ::env(ETU_TRUNK_FENCE_REACH)]} {
  lassign $clock_layers low high
  set reach [dbu $::env(ETU_TRUNK_FENCE_REACH)]
  set tech [ord::get_db_tech]
  set die [[block] getDieArea]
  set windows {}
  foreach net $trunks {
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend windows [list [expr {max([$die xMin], [$box xMin] - $reach)}] [expr {max([$die yMin], [$box yMin] - $reach)}] \
        [expr {min([$die xMax], [$box xMax] + $reach)}] [expr {min([$die yMax], [$box yMax] + $reach)}]]
    }
  }
  # The die less the union of the windows, as rectangles: slabs between window edges in y, and the gaps between windows in x
  set ys [list [$die yMin] [$die yMax]]
  foreach w $windows {
    lappend ys [lindex $w 1] [lindex $w 3]
  }
  set ys [lsort -integer -unique $ys]
  set windows [lsort -integer -index 1 $windows]
  set rects {}
  set open {}
  set next 0
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set y0 [lindex $ys $i]
    set y1 [lindex $ys [expr {$i + 1}]]
    while {$next < [llength $windows] && [lindex $windows $next 1] <= $y0} {
      lappend open [lindex $windows $next]
      incr next
    }
    set spans {}
    set kept {}
    foreach w $open {
      if {[lindex $w 3] > $y0} {
        lappend kept $w
        lappend spans [list [lindex $w 0] [lindex $w 2]]
      }
    }
    set open $kept
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend rects [list $x $y0 $sx0 $y1]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [list $x $y0 [$die xMax] $y1]
    }
  }
  # Join each rectangle with the one of the same x span directly below it
  set merged [dict create]
  set out {}
  foreach r $rects {
    lassign $r x0 y0 x1 y1
    set key "$x0,$x1,$y0"
    if {[dict exists $merged $key]} {
      set idx [dict get $merged $key]
      dict unset merged $key
      lset out $idx 3 $y1
    } else {
      set idx [llength $out]
      lappend out $r
    }
    dict set merged "$x0,$x1,$y1" $idx
  }
  set fenced {}
  foreach layer {M1 M2 M3 M4} {
    foreach r $out {
      odb::dbObstruction_create [block] [$tech findLayer $layer] {*}$r
    }
    lappend fenced $layer
  }
  puts "trunk route: [llength $windows] pin windows of $::env(ETU_TRUNK_FENCE_REACH) um; [llength $out] obstructions on each of [join $fenced {, }]"
  set route_layers [lindex $signal_layers 0]-$high
}

# Route the trunks while no other wire takes the tracks above their pins
file mkdir $report_dir
set_routing_layers -signal $route_layers -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/5_2_trunks_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_args

# Give the other nets back their guides
set restored 0
foreach net $held {
  $net clearSpecial
  foreach entry [dict get $stash [$net getName]] {
    lassign $entry layer via x0 y0 x1 y1 congested to_term
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    if {$to_term} {
      $guide setIsConnectedToTerm 1
    }
    incr restored
  }
}
puts "trunk route: $restored guides restored on [llength $held] nets"
save_stage 5_2_trunks
