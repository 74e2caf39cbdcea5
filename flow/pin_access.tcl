# Pin access of etu, in a session of its own, ahead of the trunk route
#
# The trunk route holds every other net out as a special net, and the router crashed in its database
# update of the access points that it computed itself with special nets present (on release 1.0's block).
# So the access points are computed here with every net a normal net and saved with the database;
# the trunk route and the signal route read them (detailed_route -no_pin_access).

source flow/lib.tcl

set stage_in $::env(ETU_ACCESS_IN)
set stage_out $::env(ETU_ACCESS_OUT)
set_thread_count $::env(NUM_CORES)
foreach lef [lef_files] {
  read_lef $lef
}
read_db [stage_db $stage_in]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
pin_access -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]

# Every signal pin of a placed cell must have an access point now
set missing 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" && ![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      incr missing
      if {$missing <= 5} {
        puts "pin_access: no access point on [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$missing} {
  error "pin_access: $missing connected pins without an access point"
}
puts "pin_access: every connected pin has an access point"
save_stage $stage_out
