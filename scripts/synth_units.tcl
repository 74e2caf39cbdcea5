# Synthesis of etu with its hierarchy kept, for cell counts by unit

yosys -import
source flow/kit.tcl

set top $::env(ETU_TOP)
set rtl $::env(ETU_RTL)
set libs [liberty_files ss]
set dff_lib [lsearch -inline -glob $libs *SEQ_LVT_SS*]

# Read cells and macros as black boxes
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the RTL
read_slang --keep-hierarchy -D SYNTHESIS --top $top --compat=vcs --ignore-assertions {*}$rtl
setattr -unset init
hierarchy -check -top $top

# Generic synthesis, hierarchical
synth -top $top -noabc
opt -purge

# Keep register names for equivalence and scan reports
yosys rename -wire {t:$_*DFF*}

# Map flops and logic
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt
setundef -zero

file mkdir $report_dir
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

set lib_args {}
foreach lib $libs {
  if {![string match *fakeram* $lib]} {
    lappend lib_args -liberty $lib
  }
}
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $synth_period_ps]

# Map the CRC trees of the links first and name their cells crc_tree_N
set crc_lines {*etu_link_tx.sv:79.* *etu_link_tx.sv:87.* *etu_link_rx.sv:78.* *etu_link_rx.sv:86.*}
set crc_select {}
foreach pattern $crc_lines {
  lappend crc_select *link_?x*/a:src=$pattern
}
select -set crc_gates {*}$crc_select
tee -o $report_dir/crc_gates.txt select -count @crc_gates
abc {*}$abc_args @crc_gates
select -set crc_cells {*link_?x*/t:*_ASAP7_75t_*} {*link_?x*/t:DFF*} %d
yosys rename -enumerate -pattern crc_tree_% @crc_cells

# Map the rest
abc {*}$abc_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $tie_cells 0 1] -locell {*}[lrange $tie_cells 2 3]
insbuf -buf $abc_driver A Y

# Check and write
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat -top $top {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/units_synth.v
