# Detailed route of etu

source flow/lib.tcl
source flow/setup.tcl
source flow/closure.tcl

set_thread_count $::env(NUM_CORES)
foreach lef [lef_files] {
  read_lef $lef
}
read_db [stage_db 5_1_grt]

# Route on M2 to M7 within the global route's guides
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
save_stage 5_2_route
