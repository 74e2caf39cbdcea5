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

# Route the trunks while no other wire takes the tracks above their pins
file mkdir $report_dir
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/5_2_trunks_drc.rpt -droute_end_iter 64 -verbose 1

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
