# Scan stitching of etu

source flow/lib.tcl
source flow/scan.tcl

# The chains are edited in a session without timing data, because the timer keeps stale pins of the rewired ports.
foreach lef [lef_files] {
  read_lef $lef
}
read_db [stage_db 3_1_global]
stitch_scan_chains
save_stage 3_2_scan
