# Final database of the clock-layer ECO

source flow/lib.tcl

set_thread_count $::env(NUM_CORES)
foreach lef [lef_files] {
  read_lef $lef
}
read_db [stage_db $::env(ETU_ROUTED)]

# Check that the ECO left the placement legal
check_placement
save_stage 6_final
write_def $build_dir/6_final.def
