# Common procedures of the layout checks

set passed 0
set failed 0

proc verdict {name problems {detail ""}} {
  if {[llength $problems] == 0} {
    puts "PASS $name $detail"
    incr ::passed
  } else {
    puts "FAIL $name: [llength $problems] problems $detail"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    incr ::failed
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  if {$::failed} {
    exit 1
  }
}

proc check_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Open the database under check, or fail every check if it is missing
proc open_check_db {database} {
  if {![file readable $database]} {
    puts "FAIL database: $database cannot be read"
    exit 1
  }
  read_db $database
  puts "checking $database"
}

# Fill and decap cells are CORE SPACER in the kit, placed after legalization
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# Walk one clock from its port through buffers, inverters and clock gates.
# Returns a dictionary: nets (net to 1 for a leaf, 0 for a trunk), cells (tree cells), sinks (clock pins of registers and macros), others (any other input on a clock net).
proc clock_tree {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port has no net"
  }
  set nets [dict create]
  set cells {}
  set sinks {}
  set others {}
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $nets $net]} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        if {[$iterm getMTerm] ne [lindex [clock_inputs $master] 0]} {
          lappend others $iterm
          continue
        }
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks $iterm
        set leaf 1
      } else {
        lappend others $iterm
      }
    }
    dict set nets $net $leaf
  }
  return [dict create nets $nets cells $cells sinks $sinks others $others]
}

# The input of a tree cell that the clock passes: CLK of a gate, the only input of a buffer
proc clock_inputs {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      if {[$mterm getName] eq "CLK"} {
        return [list $mterm]
      }
      lappend inputs $mterm
    }
  }
  return $inputs
}
