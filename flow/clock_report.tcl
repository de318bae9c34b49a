source $::env(FLOW_DIR)/netlist_walk.tcl
set block [ord::get_db_block]

proc spread_line {label insts} {
  set times [lmap inst $insts {arrival [clock_pin $inst]}]
  if {![llength $times]} {
    return [format "%-22s %9d" $label 0]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  format "%-22s %9d %7.3f %7.3f %7.3f %7.3f" $label [llength $times] $low [mean $times] $high [expr {$high - $low}]
}

# registers at the sample, bin, report, control and SRAM test ports
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^(in_|bin_|rpt_|s_axi_|bist_)} [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_registers {*}[registers_ahead [list $net]]
  } else {
    lappend port_registers {*}[registers_behind [list $net]]
  }
}
set port_registers [dict values [dict create {*}[concat {*}[lmap inst $port_registers {list [$inst getName] $inst}]]]]

set crossing [crossing_registers]

set report [open $out/clock.rpt w]
puts $report "Late clock arrival at the slow corner (ns)\n"
puts $report [format "%-22s %9s %7s %7s %7s %7s" group registers min mean max spread]
foreach clock {clk aclk} {
  set members [lsearch -all -inline -not [lmap inst $port_registers {expr {$clock in [clock_of $inst] ? $inst : ""}}] {}]
  puts $report [spread_line "$clock port registers" $members]
}
foreach clock {clk aclk} {
  puts $report [spread_line "$clock crossing" [dict get $crossing $clock]]
}
foreach clock {clk aclk} {
  set members [lmap cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    expr {[cell_kind [$inst getMaster]] eq "register" ? $inst : [continue]}
  }]
  puts $report [spread_line "$clock all registers" $members]
}
close $report

report_clock_latency -digits 3 >> $out/clock.rpt
report_clock_skew -digits 3 >> $out/clock.rpt
