# Timing of a routed stage of the clock-layer ECO

source flow/lib.tcl
source flow/setup.tcl
source flow/report.tcl

set ::clock_tree_built 1
set stage $::env(ETU_TIMED)
set_thread_count $::env(NUM_CORES)
read_kit {ss ff}
read_db [stage_db $stage]
read_sdc $::env(ETU_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# Read the extracted parasitics, one set for both corners
read_spef -corner ss $build_dir/$stage.spef
read_spef -corner ff $build_dir/$stage.spef
report_stage_timing $stage
