# Pin access of an ECO's database, in a session of its own, ahead of its held route
#
# The held route reads the access points from the database (detailed_route -no_pin_access), so the ECO's new
# cells need theirs first. Pin access gives a cell's pins their access points by the cells around it, so an ECO
# cell placed beside an old one can move the old cell's access points; a net whose wire still reaches a pin at its
# old point then stops the router with DRT-1231 (a pin without access point) once the router rips it up (run
# hold-1e39dd2, stage 5_3_eco: three such pins, one an attempt). So every routed net with a pin whose access
# points changed loses its wire here, and the held route routes it again from its guides.

source flow/lib.tcl

set stage_in $::env(ETU_ACCESS_IN)
set stage_out $::env(ETU_ACCESS_OUT)
set_thread_count $::env(NUM_CORES)
foreach lef [lef_files] {
  read_lef $lef
}
read_db [stage_db $stage_in]

# Access points of a pin, as offsets from its cell and layers
proc access_points {iterm} {
  set points {}
  foreach ap [$iterm getPrefAccessPoints] {
    lappend points [list {*}[$ap getPoint] [[$ap getLayer] getName]]
  }
  return [lsort $points]
}

proc signal_iterms {} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend found $iterm
      }
    }
  }
  return $found
}

set before [dict create]
foreach iterm [signal_iterms] {
  dict set before [$iterm getId] [access_points $iterm]
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
pin_access

set missing 0
set changed 0
set unrouted 0
set trunk_pins 0
source flow/trunks.tcl
set trunks [dict create]
foreach net [clock_trunk_nets] {
  dict set trunks [$net getName] 1
}
foreach iterm [signal_iterms] {
  set points [access_points $iterm]
  if {[llength $points] == 0} {
    incr missing
    if {$missing <= 5} {
      puts "eco_access: no access point on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    continue
  }
  set id [$iterm getId]
  if {![dict exists $before $id] || [llength [dict get $before $id]] == 0 || [dict get $before $id] eq $points} {
    continue
  }
  incr changed
  set net [$iterm getNet]
  if {[dict exists $trunks [$net getName]]} {
    # The held route neither routes nor rips up a trunk, whose wire keeps reaching the pin where it does
    incr trunk_pins
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
if {$missing} {
  error "eco_access: $missing connected pins of standard cells without an access point"
}
puts "eco_access: $changed pins with moved access points, $unrouted of their nets unrouted; $trunk_pins of the pins on trunks, whose wires stay"
save_stage $stage_out
