# Scan stitching and clock gates of etu

source flow/lib.tcl
source flow/scan.tcl
source flow/gates.tcl

# The chains are edited in a session without timing data, because the timer keeps stale pins of the rewired ports.
foreach lef [lef_files] {
  read_lef $lef
}
read_db [stage_db 3_1_global]
stitch_scan_chains

# Split the clock gates by location, now that the flip-flops are placed
split_clock_gates $gate_sinks $gate_span $gate_master
save_stage 3_2_scan
