# Clock trunks of etu

set clock_ports {tclk pclk}

# The input through which a tree cell passes the clock: CLK of a gate, the only input of a buffer
proc tree_clock_input {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      if {[$mterm getName] eq "CLK"} {
        return [$mterm getName]
      }
      lappend inputs [$mterm getName]
    }
  }
  return [lindex $inputs 0]
}

# Nets between clock-tree cells: from each clock port, every net that reaches no register or macro clock pin.
# Dummy loads count as tree cells, whatever their master.
proc clock_trunk_nets {} {
  set trunks {}
  foreach port $::clock_ports {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port has no net"
    }
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {$net in $seen} {
        continue
      }
      lappend seen $net
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]] && [[$iterm getMTerm] getName] eq [tree_clock_input $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        } else {
          set leaf 1
        }
      }
      if {!$leaf} {
        lappend trunks $net
      }
    }
  }
  return $trunks
}

# Pin boxes of a net: cell pins and ports
proc net_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return $boxes
}

# Trunk guides off the clock layers, other than a via stack in the gcell of one of the net's pins
proc trunk_guide_misses {trunks} {
  set gcell [[block] getGCellTileSize]
  set misses {}
  foreach net $trunks {
    set boxes [net_pin_boxes $net]
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer in $::clock_layers} {
        continue
      }
      set box [$guide getBox]
      set at_pin 0
      if {[$box dx] <= $gcell && [$box dy] <= $gcell} {
        foreach pin $boxes {
          if {[$pin xMin] < [$box xMax] && [$pin xMax] > [$box xMin] && [$pin yMin] < [$box yMax] && [$pin yMax] > [$box yMin]} {
            set at_pin 1
            break
          }
        }
      }
      if {!$at_pin} {
        lappend misses [format "%s: %s guide (%.2f %.2f) (%.2f %.2f)" [$net getName] $layer \
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return $misses
}

# Report the trunk guides and stop the stage if any lies off the clock layers
proc check_trunk_guides {trunks} {
  set misses [trunk_guide_misses $trunks]
  set count 0
  foreach net $trunks {
    incr count [llength [$net getGuides]]
  }
  puts [format "clock trunks: %d nets, %d guides, %d off %s beyond pin access" \
    [llength $trunks] $count [llength $misses] [join $::clock_layers " and "]]
  foreach miss [lrange $misses 0 19] {
    puts "  $miss"
  }
  if {[llength $misses]} {
    error "[llength $misses] clock trunk guides lie off [join $::clock_layers { and }]"
  }
}
