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
