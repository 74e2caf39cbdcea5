# Parasitics of the routed etu

source flow/lib.tcl

# Extract in a session of its own, because extraction drops the router's patches from the wires in memory.
set_thread_count $::env(NUM_CORES)
foreach lef [lef_files] {
  read_lef $lef
}
read_db [stage_db 5_2_route]
# The cuts' resistance as the platform's estimate gives it (kohm), since the technology LEF has none
set rc [open $platform_dir/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    puts "extract: $cut [expr {$kohm * 1000.0}] ohm"
  }
}
close $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
