# Fill and final database of etu

source flow/lib.tcl
source flow/setup.tcl
source flow/closure.tcl
source flow/report.tcl

set ::clock_tree_built 1
set_thread_count $::env(NUM_CORES)
read_kit ss
read_db [stage_db $::env(ETU_ROUTED)]
read_sdc $::env(ETU_SDC)

# Fill every free site of every row
filler_placement $fill_cells
global_connect
check_placement

# Report
report_design_area
save_stage 6_final
write_def $build_dir/6_final.def
