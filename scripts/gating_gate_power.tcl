# Power of one clock gate at TT, closed and open, driving 16 flops at 1 GHz
# Usage: GATING_DIR=... GATING_GATE_MASTER=... sta -no_init -exit scripts/gating_gate_power.tcl
set folder $::env(GATING_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $platform/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty $platform/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib

# Write the test netlist
set netlist [open $folder/gate_power.v w]
puts $netlist "module gate_power (clk, enable, test_mode, d, q);"
puts $netlist "  input clk, enable, test_mode;"
puts $netlist "  input \[15:0\] d;"
puts $netlist "  output \[15:0\] q;"
puts $netlist "  wire gated;"
puts $netlist "  $::env(GATING_GATE_MASTER) u_gate (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(gated));"
for {set bit 0} {$bit < 16} {incr bit} {
  puts $netlist "  DFFHQNx1_ASAP7_75t_L u_flop_$bit (.CLK(gated), .D(d\[$bit\]), .QN(q\[$bit\]));"
}
puts $netlist "endmodule"
close $netlist
read_verilog $folder/gate_power.v
link_design gate_power
create_clock -period 1000 [get_ports clk]
set_power_activity -input_ports test_mode -duty 0 -density 0.0
set_power_activity -input_ports d -duty 0.5 -density 0.0

# Report the gate's internal power closed and open
foreach duty {0.0 1.0} {
  set_power_activity -input_ports enable -duty $duty -density 0.0
  set power [sta::instance_power [get_cells u_gate] [sta::cmd_scene]]
  puts [format "gate $::env(GATING_GATE_MASTER) duty %.1f internal %.3f uW switching %.3f uW" $duty [expr {[lindex $power 0] * 1e6}] [expr {[lindex $power 1] * 1e6}]]
}
