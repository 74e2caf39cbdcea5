# Clock gates of etu

# Cut a list of {iterm x y} into location groups of at most $limit sinks within $span (half perimeter, in DBU),
# splitting across the wider side
proc location_groups {sinks limit span} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {max(1, int(round(double($count) * ($parts / 2) / $parts)))}]
  return [concat [location_groups [lrange $sorted 0 $first-1] $limit $span] \
                 [location_groups [lrange $sorted $first end] $limit $span]]
}

# Centre of a location group
proc group_centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Split every clock gate into copies that each clock at most $limit sinks within $span_um, size them to
# $master_name and place each at the centre of its sinks. Every copy shares the gate's clock, enable and test inputs.
proc split_clock_gates {limit span_um master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set gates {}
  foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  set sinks_total 0
  foreach gate $gates {
    if {![$gate swapMaster $master]} {
      error "[$gate getName] could not be sized to $master_name"
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      error "[$gate getName] drives no net"
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] == 0} {
      error "[$gate getName] clocks nothing"
    }
    incr sinks_total [llength $sinks]
    set groups [location_groups $sinks $limit [dbu $span_um]]

    # Keep the first group on the gate and give each other group a copy
    set number 0
    foreach group $groups {
      if {$number == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create [block] $master "[$gate getName]_$number"]
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create [block] "[$output getName]_$number"]
        [$inst findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      lassign [group_centre $group] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr number
    }
  }
  puts "clock gates: [llength $gates] gates sized to $master_name, $copies copies added, $sinks_total sinks, at most $limit a gate within $span_um um"
}
