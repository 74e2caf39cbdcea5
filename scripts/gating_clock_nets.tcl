# Clock-gating measurement: each flop of the routed block with its output net and clock net, and each clock
# net with its driver and sink count, so that scripts/gating_power.py can charge flops, leaf nets and leaf
# buffers to register groups. Usage: ETU_ODB=... ETU_OUT=... openroad -exit scripts/gating_clock_nets.tcl
read_db $::env(ETU_ODB)
set block [ord::get_db_block]
set out [open $::env(ETU_OUT) w]
set nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} continue
  set q ""; set clk ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {QN Q}} { set q [$net getName] }
    if {$pin eq "CLK"} { set clk [$net getName]; dict set nets $clk 1 }
  }
  puts $out "flop\t[$inst getName]\t[$master getName]\t$q\t$clk"
}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  set driver ""; set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] } else { incr sinks }
  }
  # the driver's own clock net, one level up
  set upper ""
  if {$driver ne ""} {
    foreach iterm [[$block findInst $driver] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upper [[$iterm getNet] getName] }
    }
  }
  puts $out "net\t$name\t$driver\t$sinks\t$upper"
}
close $out
puts "gating_clock_nets: done"
