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
pin_access

# Every connected signal pin of a standard cell must have an access point now.
# Macro pins are not counted: the router keeps no preferred access point on a macro's pin in the database
# (none on any macro pin of release 1.1's routed block either), and finds its access again in each route.
set missing 0
set macro_pins 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_pins [llength [$inst getITerms]]
    continue
  }
  if {[$master getType] ne "CORE"} {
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
  error "pin_access: $missing connected pins of standard cells without an access point"
}
puts "pin_access: every connected pin of a standard cell has an access point ($macro_pins macro pins not counted)"
save_stage $stage_out
