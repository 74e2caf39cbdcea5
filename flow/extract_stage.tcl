# Parasitics of a routed stage of etu

source flow/lib.tcl

# Extract in a session of its own, because extraction drops the router's patches from the wires in memory.
set stage $::env(ETU_EXTRACT_STAGE)
set_thread_count $::env(NUM_CORES)
foreach lef [lef_files] {
  read_lef $lef
}
read_db [stage_db $stage]

# Give the cuts the platform's resistance (kohm), since the technology LEF has none
set rc [open $platform_dir/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
