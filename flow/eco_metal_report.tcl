source $::env(FLOW_DIR)/eco_timing.tcl
set out $::env(ECO_DIR)
set block [ord::get_db_block]
source $::env(ECO_METAL_PLAN)

write_slack_summary $out/slack_after.rpt

# worst slack through one net at one corner, or "-" where no timed path crosses it
proc net_slack {net corner delay} {
  set paths [find_timing_paths -through [get_nets $net] -corner $corner -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return -
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set report [open $out/patch.rpt w]
puts $report [format "%-22s %-14s %-16s %9s %9s %9s %9s %9s" net spare cell "wire" "setup" "hold" "setup" "hold"]
puts $report [format "%-22s %-14s %-16s %9s %9s %9s %9s %9s" "" "" "" (um) slow slow fast fast]
foreach gate $eco_gates {
  lassign $gate spare pins output loads
  set inst [$block findInst $spare]
  set wire [[$block findNet $output] getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDefUnits])}]
  puts $report [format "%-22s %-14s %-16s %9.1f %9s %9s %9s %9s" $output $spare [[$inst getMaster] getName] $length \
    [net_slack $output slow max] [net_slack $output slow min] [net_slack $output fast max] [net_slack $output fast min]]
}
close $report

# the longest path through the patch at each corner
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -through [get_nets [lmap gate $eco_gates {lindex $gate 2}]] -corner $corner -path_delay $delay \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/patch_${corner}_$delay.rpt
  }
}
