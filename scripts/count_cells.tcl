# Cell counts of etu

source flow/lib.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Open a database, or link a netlist against the kit's LEF
set design [setting ETU_COUNT_DB [stage_db 6_final]]
if {![file readable $design]} {
  puts "error: $design cannot be read"
  exit 1
}
if {[string match *.v $design]} {
  foreach lef [lef_files] {
    read_lef $lef
  }
  read_verilog $design
  link_design $design_name
} else {
  read_db $design
}
puts "counting $design"

# Names of the cells in a reference database, usually the synthesized netlist
set reference_file [setting ETU_COUNT_REFERENCE ""]
set reference_names [dict create]
if {$reference_file ne ""} {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $reference_file
  foreach inst [[[$reference getChip] getBlock] getInsts] {
    dict set reference_names [$inst getName] 1
  }
  puts "reference $reference_file: [dict size $reference_names] instances"
}

proc leaf_name {inst} {
  return [lindex [split [string map {\\ {}} [$inst getName]] /] end]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# Family of a cell, from its master and the name that the tool gave it
proc family {inst} {
  set master [$inst getMaster]
  set type [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    return tap
  }
  if {[$master getType] eq "CORE_SPACER"} {
    return [expr {[string match DECAP* $type] ? "decap" : "fill"}]
  }
  if {[string match TIE* $type]} {
    return tie
  }
  set name [leaf_name $inst]
  foreach {pattern kind} {
    {^(input|output)[0-9]+$}             port_buffer
    {^port_buf_}                         port_buffer
    {^clkbuf_}                           clock_buffer
    {^clkload[0-9]+$}                    clock_dummy_load
    {^hold[0-9]+$}                       hold_buffer
    {^place[0-9]+$}                      placement_buffer
    {^(wire|rebuffer|split|max_cap|max_length)[0-9]+$} repair_buffer
    {^(load_slew[0-9]+|slew_buf)}        slew_buffer
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  if {[is_flop $master]} {
    return [expr {[string match SDF* $type] ? "scan_flop" : "flop"}]
  }
  if {[string match BUF* $type]} {
    return synthesis_buffer
  }
  return logic
}

# Count by family, and by origin against the reference
set excluded {macro tap fill decap}
set families [dict create]
set added [dict create]
set kept 0
foreach inst [[block] getInsts] {
  set kind [family $inst]
  dict incr families $kind
  if {[dict size $reference_names] > 0 && $kind ni $excluded} {
    if {[dict exists $reference_names [$inst getName]]} {
      incr kept
    } else {
      dict incr added $kind
    }
  }
}

set placed 0
puts "\nfamily               cells"
foreach kind [lsort [dict keys $families]] {
  puts [format "%-20s %6d" $kind [dict get $families $kind]]
  if {$kind ni $excluded} {
    incr placed [dict get $families $kind]
  }
}
puts [format "%-20s %6d" "placed cells" $placed]
puts "placed cells exclude macros, taps, fill and decap"

if {[dict size $reference_names] > 0} {
  set reference_cells 0
  foreach inst [[[$reference getChip] getBlock] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr reference_cells
    }
  }
  puts "\nreference cells      $reference_cells"
  puts "kept                 $kept"
  puts "removed              [expr {$reference_cells - $kept}]"
  puts "added                [expr {$placed - $kept}]"
  dict for {kind count} $added {
    puts [format "  %-18s %6d" $kind $count]
  }
}

# Endpoints that a cell's output reaches through logic: 1 macro input, 2 scan input, 4 other flop input, 8 output port
proc reach {inst} {
  if {[dict exists $::reached $inst]} {
    return [dict get $::reached $inst]
  }
  set mask 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      set mask [expr {$mask | 8}]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set owner [$load getInst]
      set master [$owner getMaster]
      if {[$master isBlock]} {
        set mask [expr {$mask | 1}]
      } elseif {[is_flop $master]} {
        set mask [expr {$mask | ([[$load getMTerm] getName] eq "SI" ? 2 : 4)}]
      } else {
        set mask [expr {$mask | [reach $owner]}]
      }
    }
  }
  dict set ::reached $inst $mask
  return $mask
}

# Sort the hold buffers by the endpoints that they delay
if {[dict exists $families hold_buffer]} {
  set reached [dict create]
  set by_endpoint [dict create]
  foreach inst [[block] getInsts] {
    if {[family $inst] ne "hold_buffer"} {
      continue
    }
    set mask [reach $inst]
    if {$mask & 1} {
      dict incr by_endpoint "macro inputs"
    } elseif {$mask == 2} {
      dict incr by_endpoint "scan inputs only"
    } elseif {$mask & 4} {
      dict incr by_endpoint "flop inputs"
    } else {
      dict incr by_endpoint "output ports"
    }
  }
  puts "\nhold buffers by the endpoints that they reach"
  dict for {endpoint count} $by_endpoint {
    puts [format "  %-18s %6d" $endpoint $count]
  }
}

# Units are counted only on a netlist that keeps the hierarchy
set hierarchical 0
foreach inst [[block] getInsts] {
  if {[string first / [$inst getName]] >= 0} {
    set hierarchical 1
    break
  }
}
if {!$hierarchical} {
  exit 0
}

# Unit of a cell from its instance path
proc unit_of {inst} {
  set path [string map {\\ {}} [$inst getName]]
  set top [lindex [split $path /] 0]
  if {[string first / $path] < 0} {
    return rest
  }
  if {$top eq "u_barrier"} {
    return barrier
  }
  if {[regexp {^(u_tagger|u_retention|u_merge|g_link\[\d\]\.u_(link_tx|link_rx|reorder))$} $top]} {
    return control
  }
  return rest
}

# Seed the CRC trees, their accumulators and the frame registers
set frame_registers {slot_data tx_data port_data rw_data queue_data read_data band_data fab_rx_data
  skid_q head_q wr_data write_data_q rd_data}
set frame_pattern "^([join $frame_registers |])\\\["
set class [dict create]
set pending {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [leaf_name $inst]
  set unit [unit_of $inst]
  if {[regexp {^crc_tree_[0-9]+$} $name] || ([is_flop $master] && [string match {crc_acc\[*} $name])} {
    dict set class $inst crc
    lappend pending $inst
  } elseif {$unit eq "control" && [is_flop $master] && [regexp $frame_pattern $name]} {
    dict set class $inst frame
    lappend pending $inst
  }
}
puts "\nseeds: [llength $pending] CRC and frame register cells"

# A gate joins a class when every load of its output belongs to that class
proc exclusive_class {inst} {
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set owner [$load getInst]
      if {![dict exists $::class $owner]} {
        return ""
      }
      set kind [dict get $::class $owner]
      if {$found ne "" && $found ne $kind} {
        return ""
      }
      set found $kind
    }
  }
  return $found
}

# Grow each class back through the gates that feed only it
while {[llength $pending] > 0} {
  set next {}
  foreach inst $pending {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set driver [$source getInst]
        set master [$driver getMaster]
        if {[dict exists $class $driver] || [$master isBlock] || [is_flop $master]} {
          continue
        }
        set kind [exclusive_class $driver]
        if {$kind ne ""} {
          dict set class $driver $kind
          lappend next $driver
        }
      }
    }
  }
  set pending $next
}

# Count by class, with flops and buffers apart
set rows {crc frame barrier control rest}
set labels {crc "CRC-32 trees and accumulators" frame "frame registers and their input logic"
  barrier "window barrier" control "control of the datapath units" rest "APB registers, clock crossing, resets"}
set counts [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[dict exists $class $inst]} {
    set row [dict get $class $inst]
  } else {
    set row [unit_of $inst]
  }
  set kind [expr {[is_flop $master] ? "flops" : ([string match BUF* [$master getName]] ? "buffers" : "logic")}]
  dict incr counts "$row $kind"
  dict incr counts "$row total"
  dict incr counts "all $kind"
  dict incr counts "all total"
}
puts "\nunit                                      flops buffers   logic   total"
foreach row [concat $rows all] {
  set values {}
  foreach kind {flops buffers logic total} {
    lappend values [expr {[dict exists $counts "$row $kind"] ? [dict get $counts "$row $kind"] : 0}]
  }
  set label [expr {$row eq "all" ? "all cells" : [dict get $labels $row]}]
  puts [format "%-40s %7d %7d %7d %7d" $label {*}$values]
}
