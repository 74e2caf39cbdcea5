# Routed ECO helpers of etu

# Signal nets of the cells beside the changed ones.
# The router finds no access to an untouched pin that a new or moved neighbour now covers (DRT-1231), so those nets are routed again too.
proc neighbour_nets {changed margin_x margin_y} {
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
  }
  set nets [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || $inst in $changed} {
      continue
    }
    set box [$inst getBBox]
    foreach near $boxes {
      lassign $near x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set nets [$net getName] 1
          }
        }
        break
      }
    }
  }
  return [dict keys $nets]
}

# Signal nets of every cell on the given nets.
# A pin on a rerouted net loses its access points to the wires of its own cell's other nets (DRT-1231), so those are routed again too.
proc sibling_nets {net_names} {
  set nets [dict create]
  foreach name $net_names {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      foreach sibling [$inst getITerms] {
        set other [$sibling getNet]
        if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND CLOCK}} {
          dict set nets [$other getName] 1
        }
      }
    }
  }
  return [dict keys $nets]
}
