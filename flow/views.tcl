# Hand-off views of etu

source flow/lib.tcl
source flow/setup.tcl

set ::clock_tree_built 1
set_thread_count $::env(NUM_CORES)
set view $::env(ETU_VIEW)
set handoff_dir $::env(ETU_HANDOFF)
set final_db [stage_db 6_final]
set final_spef $build_dir/6_final.spef
file mkdir $handoff_dir

# Extract in a session of its own, with the cuts' resistance from the platform's estimate (kohm)
if {$view eq "spef"} {
  foreach lef [lef_files] {
    read_lef $lef
  }
  read_db $final_db
  set rc [open $platform_dir/setRC.tcl]
  foreach line [split [read $rc] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    }
  }
  close $rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $final_spef
  puts "views: wrote $final_spef"
}

# Abstract and netlist, without fill and taps
if {$view eq "abstract"} {
  read_kit ss
  read_db $final_db
  write_abstract_lef -bloat_occupied_layers $handoff_dir/etu.lef

  # Open the reserved tracks in the abstract's M7 obstruction, each as wide as a wire and its spacing on both sides
  set tech_layer [[ord::get_db_tech] findLayer $reserved_layer]
  set keep [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  set die [[block] getDieArea]
  set rects {}
  set start [$die xMin]
  foreach x [reserved_tracks] {
    if {$x - $keep > $start} {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [um $start] [um [$die yMin]] [um [expr {$x - $keep}]] [um [$die yMax]]]
    }
    set start [expr {$x + $keep}]
  }
  if {$start < [$die xMax]} {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [um $start] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  }
  set channel [open $handoff_dir/etu.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set index [lsearch -exact $lines "    LAYER $reserved_layer ;"]
  if {$index < 0 || ![string match "*RECT*" [lindex $lines [expr {$index + 1}]]]} {
    error "views: no $reserved_layer obstruction in the abstract"
  }
  set lines [lreplace $lines [expr {$index + 1}] [expr {$index + 1}] {*}$rects]
  set channel [open $handoff_dir/etu.lef w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  puts "views: $reserved_layer obstruction of the abstract opened on [llength [reserved_tracks]] reserved tracks"
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff_dir/etu.v
  puts "views: wrote $handoff_dir/etu.lef and $handoff_dir/etu.v"
}

# Constraints of one mode, written out by the timer
if {$view eq "sdc"} {
  set mode $::env(ETU_MODE)
  read_kit ss
  read_db $final_db
  read_sdc constraints/etu_$mode.sdc
  write_sdc -no_timestamp $handoff_dir/etu_$mode.sdc
  puts "views: wrote $handoff_dir/etu_$mode.sdc"
}

# Timing model of one corner and mode.
# Each corner gets a session of its own, because with several corners loaded the fast model gets slow clock-to-output arcs.
# The model reads the hand-off SDC, so that its arcs count from the same reference registers as the netlist does.
if {$view eq "lib"} {
  set corner $::env(ETU_CORNER)
  set mode $::env(ETU_MODE)
  set model [expr {$mode eq "func" ? "etu_$corner" : "etu_${mode}_$corner"}]
  set model_file $handoff_dir/$model.lib
  set model_sdc $handoff_dir/etu_$mode.sdc
  read_kit $corner
  read_db $final_db
  read_spef $final_spef
  read_sdc $model_sdc

  # Write the model and set its arcs from the block's derated timing
  source flow/timing_model.tcl
  puts "views: wrote $model_file in mode $mode"
}
