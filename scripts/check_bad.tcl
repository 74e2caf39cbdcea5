# Bad inputs for the layout checks

source flow/lib.tcl
source flow/setup.tcl
source scripts/check_lib.tcl

set base [check_setting ETU_BAD_BASE [stage_db 6_final]]
set case [check_setting ETU_BAD_CASE ""]
set output [check_setting ETU_BAD_DB ""]

set_thread_count 4
read_kit ss
open_check_db $base
set core [[block] getCoreArea]
set tech [ord::get_db_tech]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

# Draw one straight run on a layer into a net's wire, beside whatever the wire holds
proc add_run {net layer_name x0 y0 x1 y1} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set scratch [odb::dbNet_create [block] bad_scratch_run]
  set wire [odb::dbWire_create $scratch]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  if {[$net getWire] eq "NULL"} {
    odb::dbWire_create $net
  }
  [$net getWire] append $wire
  odb::dbNet_destroy $scratch
}

switch -- $case {
  utilization {
    # Place unconnected buffers until cells and macros fill 4 points more than the target
    set master [find_master BUFx16f_ASAP7_75t_R]
    set area 0.0
    foreach inst [[block] getInsts] {
      set type [[$inst getMaster] getType]
      if {[$inst isPlaced] && $type ne "CORE_SPACER"} {
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
      }
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set needed [expr {($utilization + 0.04) * $core_area - $area}]
    set count [expr {max(1, int(ceil($needed / ([$master getWidth] * double([$master getHeight])))))}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create [block] $master bad_area_$index]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
    puts "bad: $count [$master getName] added"
  }
  hold_fix {
    # Place one unconnected hold buffer more than the bound allows
    set master [find_master HB4xp67_ASAP7_75t_R]
    set count [expr {$hold_fix_max + 1}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create [block] $master hold[expr {900000 + $index}]]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
    puts "bad: $count hold buffers added"
  }
  slvt_share {
    # Swap cells to their SLVT twins until the share is 5 points over the limit
    set cells {}
    set slvt 0
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [physical_only $master] || ![$inst isPlaced]} {
        continue
      }
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      } else {
        lappend cells $inst
      }
    }
    set total [expr {$slvt + [llength $cells]}]
    set target [expr {int(($slvt_share_max + 0.05) * $total)}]
    set swapped 0
    foreach inst $cells {
      if {$slvt >= $target} {
        break
      }
      regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin
      set master [[ord::get_db] findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr slvt
        incr swapped
      }
    }
    puts "bad: $swapped cells swapped to SLVT, $slvt of $total"
  }
  clock_skew {
    # Delay one register's clock through a chain of ten delay cells
    set master [find_master HB4xp67_ASAP7_75t_R]
    set sink ""
    foreach iterm [dict get [clock_tree tclk] sinks] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set sink $iterm
        break
      }
    }
    if {$sink eq ""} {
      error "tclk has no register sink"
    }
    set net [$sink getNet]
    set flop [$sink getInst]
    lassign [$flop getLocation] x y
    $sink disconnect
    for {set index 0} {$index < 10} {incr index} {
      set cell [odb::dbInst_create [block] $master bad_delay_$index]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create [block] bad_delay_net_$index]
      [$cell findITerm Y] connect $net
    }
    $sink connect $net
    puts "bad: [$flop getName] clocked through 10 [$master getName]"
  }
  clock_layers {
    # Add a 0.5 um M4 run to a routed trunk of tclk, 0.4 um beside its driver's pin, within 1 um of it but beyond the via stack's reach
    set trunk ""
    dict for {net leaf} [dict get [clock_tree tclk] nets] {
      if {!$leaf && [$net getWire] ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set trunk $net
        break
      }
    }
    if {$trunk eq ""} {
      error "tclk has no routed trunk"
    }
    set box [[$trunk getFirstOutput] getBBox]
    set x [expr {[$box xMax] + [dbu 0.4]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    add_run $trunk M4 $x $y [expr {$x + [dbu 0.5]}] $y
    puts "bad: M4 run added to [$trunk getName] at ([um $x], [um $y]) um"
  }
  padding {
    # Move the right neighbour of a padded cell against it
    set site_width [dbu 0.054]
    set rows [dict create]
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        dict lappend rows [[$inst getBBox] yMin] $inst
      }
    }
    set moved ""
    dict for {y insts} $rows {
      set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
      foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
        if {[signal_pin_count [$left getMaster]] >= $padding_pin_count} {
          lassign [$right getLocation] right_x right_y
          $right setLocation [[$left getBBox] xMax] $right_y
          set moved [$right getName]
          puts "bad: $moved moved against [$left getName]"
          break
        }
      }
      if {$moved ne ""} {
        break
      }
    }
    if {$moved eq ""} {
      error "no padded cell with a right neighbour"
    }
  }
  reserved_tracks {
    # Draw a 10 um M7 run of a signal net on a reserved track near the middle of the die
    set tracks [reserved_tracks]
    set x [lindex $tracks [expr {[llength $tracks] / 2}]]
    set die [[block] getDieArea]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    set net [[block] findNet tclk_rst_n]
    add_run $net $reserved_layer $x $y $x [expr {$y + [dbu 10]}]
    puts "bad: $reserved_layer run of [$net getName] on the reserved track at [um $x] um"
  }
  default {
    error "unknown bad case '$case'"
  }
}

write_db $output
puts "saved $output"
