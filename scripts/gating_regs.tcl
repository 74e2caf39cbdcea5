# Register groups for the clock-gating measurement: the RTL elaborated flat, memories mapped to flops,
# and every flop's load enable and synchronous clear found as synthesis finds them (opt_dff).
# Writes $::env(GATING_DIR)/regs.json and etu_flat.v (the same netlist, internal names kept), which
# scripts/gating_duty.py instruments with one counter per enable and runs on the bench's workload.
yosys -import
set out $::env(GATING_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach master {fakeram_256x128 fakeram7_256x34 fakeram7_256x32} {
  read_liberty -lib $platform/$master.lib
}
read_liberty -lib $platform/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_slang -D SYNTHESIS --top etu --compat=vcs --ignore-assertions {*}$::env(ETU_RTL)
yosys hierarchy -check -top etu
yosys proc
yosys flatten
yosys opt -nosdff -nodffe
yosys memory
yosys opt_expr
yosys opt_clean
yosys opt_dff
yosys opt_clean
yosys bwmuxmap
yosys opt_clean
yosys stat
yosys write_json $out/regs.json
yosys write_verilog -norename -noattr $out/etu_flat.v
