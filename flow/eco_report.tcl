source $::env(FLOW_DIR)/eco_timing.tcl
set out $::env(ECO_DIR)

write_slack_summary $out/slack_after.rpt

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

set changes [dict create]
foreach line [read_lines $out/changes.rpt] {
  dict set changes [lindex $line 0] [lrange $line 1 end]
}
set before [read_lines $out/slack_before.rpt]
set after [read_lines $out/slack_after.rpt]

set report [open $out/eco.rpt w]
puts $report "ECO on the routed layout, timed on sign-off's parasitics at both corners\n"
puts $report [format "%-34s %8s" change count]
foreach {key label} {
  cells_added "cells added"
  cells_resized "cells resized"
  cells_removed "cells removed"
  cells_moved "unchanged cells moved"
  nets_unwired "nets with changed pins, rerouted"
  nets_rerouted "nets whose wiring changed"
  clock_nets_rerouted "clock nets whose wiring changed"
  router_violations "router violations"
  antenna_violations "antenna violations"
} {
  puts $report [format "%-34s %8d" $label [lindex [dict get $changes $key] 0]]
}
lassign [dict get $changes fillers_kept] kept total
puts $report [format "%-34s %8s" "filler cells kept in place" "$kept of $total"]
puts $report [format "%-34s %8d" "metal fill shapes removed" [lindex [dict get $changes metal_fill_removed] 0]]
if {[lindex [dict get $changes cells_added] 0] + [lindex [dict get $changes cells_resized] 0] \
    + [lindex [dict get $changes cells_removed] 0] == 0} {
  lassign [dict get $changes margins] setup_margin hold_margin
  set short 0
  foreach old $before {
    lassign $old corner check worst
    set margin [expr {$check eq "setup" ? $setup_margin : $hold_margin}]
    if {$worst < $margin} {
      incr short
    }
  }
  if {$short == 0} {
    puts $report "\nThe repair changed no cell: every endpoint met the setup margin of $setup_margin ns and the\
      hold margin of $hold_margin ns before the ECO."
  } else {
    puts $report "\nThe repair changed no cell, although $short of the checks below were short of their margins\
      (setup $setup_margin ns, hold $hold_margin ns) before the ECO."
  }
}

puts $report "\n[format "%-6s %-6s %12s %12s %12s %12s %10s %10s" corner check "worst before" "worst after" \
  "TNS before" "TNS after" "failing" "failing"]"
puts $report [format "%-6s %-6s %12s %12s %12s %12s %10s %10s" "" "" (ns) (ns) (ns) (ns) before after]
foreach old $before new $after {
  lassign $old corner check worst total failing
  lassign $new - - worst_after total_after failing_after
  puts $report [format "%-6s %-6s %12.4f %12.4f %12.4f %12.4f %10d %10d" $corner $check $worst $worst_after \
    $total $total_after $failing $failing_after]
}
close $report
