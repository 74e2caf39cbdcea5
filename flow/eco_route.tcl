# Detailed route of a routed ECO stage, in a session of its own
#
# The ECO stage saves its repaired database, with the changed nets unrouted and their guides
# from the incremental global route, as <stage>_placed. This session routes it.
# The router's later passes can rip up a net that the ECO left alone and then stop with
# DRT-1231 (a pin without access point inside the worker's box), because the net's old wire
# reaches that pin away from every access point that pin access gives it in this session.
# flow/eco_route.sh then lists the pin in <stage>.unroute and runs this session again:
# the wire of each listed pin's net is destroyed here, so that the router's first pass routes
# the net afresh from its guides to an access point.

source flow/lib.tcl
source flow/trunks.tcl

set stage $::env(ETU_ECO_STAGE)
set_thread_count $::env(NUM_CORES)
foreach lef [lef_files] {
  read_lef $lef
}
read_db [stage_db ${stage}_placed]

set list_file $build_dir/$stage.unroute
set destroyed 0
if {[file exists $list_file]} {
  set f [open $list_file]
  set pins [split [string trim [read $f]] "\n"]
  close $f
  foreach pin $pins {
    if {$pin eq ""} {
      continue
    }
    # The router names a pin as instance/terminal, with the instance's name as the database holds it
    set cut [string last / $pin]
    set inst [[block] findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: no instance for listed pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: no net on listed pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    puts "eco_route: $pin on [$net getName]: wire destroyed, routed again from its guides"
  }
}
puts "eco_route: $destroyed listed nets unrouted"

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
check_trunk_guides [clock_trunk_nets]
save_stage $stage
