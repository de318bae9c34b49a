proc fail {reason} {
  puts "FAIL slack profile: $reason"
  exit 1
}

# inputs
set stage $::env(SLACK_STAGE)
set stage_names {place "placement" cts "the clock tree" grt "global routing"}
if {![dict exists $stage_names $stage]} {
  fail "stage '$stage' is none of [dict keys $stage_names]"
}
if {"slow" ni $::env(CORNERS)} {
  fail "no slow corner in CORNERS ($::env(CORNERS))"
}
foreach corner $::env(CORNERS) {
  set libs $::env([string toupper $corner]_LIB_FILES)
  if {![llength $libs]} {
    fail "no library for the $corner corner"
  }
  foreach lib $libs {
    if {![file isfile $lib]} {
      fail "no library $lib"
    }
  }
}
set sdc $::env(SDC_FILE)
if {![file isfile $sdc]} {
  fail "no constraints $sdc"
}
set odb $::env(SLACK_ODB)
if {![file isfile $odb]} {
  fail "no database $odb"
}
set out $::env(SLACK_OUT)
file mkdir $out

# libraries of every corner, as the flow reads them
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[catch {read_liberty -corner $corner $lib} message]} {
      fail "library $lib: $message"
    }
  }
}
if {[catch {read_db $odb} message]} {
  fail "database $odb: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl

# parasitics of the stage
proc estimate {stage} {
  if {$stage eq "grt"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# constraints, read again with the tree built as the flow does
if {[catch {read_sdc $sdc} message]} {
  fail "constraints $sdc: $message"
}
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
  estimate $stage

  # The port budgets count from the clock arrival of a reference register, which is chosen while the
  # constraints are read, so the wires are estimated once before and again after.
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    fail "constraints $sdc with the tree: $message"
  }
  set_propagated_clock [all_clocks]
}
estimate $stage

set capture [get_cells -quiet {u_input.capture*}]
if {[llength $capture] != 1} {
  fail "[llength $capture] capture enable registers found"
}
set capture_name [get_full_name $capture]

# classification of one path
proc port_group {name side} {
  switch -glob -- $name {
    in_* { return in_* }
    bin_* { return bin_* }
    rpt_valid - rpt_data* { return rpt_valid/rpt_data }
    rpt_ready { return rpt_ready }
    s_axi_* { return "s_axi_* $side" }
    bist_* { return bist_* }
    scan_* { return scan_* }
  }
  return $name
}

proc instance_name {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return ""
  }
  string range $pin_name 0 [expr {$slash - 1}]
}

proc unit {pin_name side} {
  set instance [instance_name $pin_name]
  if {$instance eq ""} {
    return [port_group $pin_name $side]
  }
  if {[regexp {^([^.]+)\.} $instance -> first]} {
    return $first
  }
  return top
}

# The SRAMs are up to 784 um wide, so distances run between pins rather than instance centers.
proc location {pin_name} {
  global block
  set instance [instance_name $pin_name]
  if {$instance eq ""} {
    set shape [[$block findBTerm $pin_name] getBBox]
  } else {
    set shape [[$block findITerm $pin_name] getBBox]
  }
  list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]
}

proc path_details {path_end} {
  global block dbu capture_name
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_instance [instance_name $start]
  set end_instance [instance_name $end]
  set start_cell [expr {$start_instance eq "" ? "" : [[[$block findInst $start_instance] getMaster] getName]}]
  set end_cell [expr {$end_instance eq "" ? "" : [[[$block findInst $end_instance] getMaster] getName]}]

  set cells 0
  set wire 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set first $arrival
    } elseif {[instance_name $name] ne "" && [instance_name $name] eq [instance_name $previous]} {
      if {$previous ne $start} {
        incr cells
      }
    } else {
      set wire [expr {$wire + $arrival - $last}]
    }
    set previous $name
    set last $arrival
  }

  # The points begin at the launching pin, so a register's or SRAM's own clock-to-output delay is taken
  # from the arrival at its clock pin. Of two clock pins the one of the same port is taken (A_CLK, B_CLK).
  set launch_time $first
  if {$start_instance ne ""} {
    set clock_pins [get_pins -of_objects [get_cells -of_objects [get_property $path_end startpoint]] \
      -filter "is_register_clock==1"]
    set clock_pin [lindex $clock_pins 0]
    foreach pin $clock_pins {
      if {[string index [get_name $pin] 0] eq [string index [file tail $start] 0]} {
        set clock_pin $pin
      }
    }
    if {$clock_pin ne ""} {
      set launch_time [get_property $clock_pin arrival_max_rise]
    }
  }
  set data [expr {[get_property $path_end arrival] - $launch_time}]
  set wire_share [expr {$data > 0 ? $wire / $data : 0.0}]

  lassign [location $start] start_x start_y
  lassign [location $end] end_x end_y
  set distance [expr {double(abs($start_x - $end_x) + abs($start_y - $end_y)) / $dbu}]

  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
    set kind crossing
  } elseif {$start_instance eq "" || $end_instance eq ""} {
    set kind port
  } elseif {$start_instance eq $capture_name} {
    set kind capture_en
  } elseif {[string match *lgcp* $end_cell]} {
    set kind clock_gate
  } elseif {[string match RM_IHPSG13_* $start_cell] || [string match RM_IHPSG13_* $end_cell]} {
    set kind sram
  } elseif {$distance > 800 || $wire > 0.4 * $data} {
    set kind wire
  } else {
    set kind depth
  }
  dict create slack [get_property $path_end slack] kind $kind start $start end $end \
    start_unit [unit $start in] end_unit [unit $end out] cells $cells distance $distance wire_share $wire_share
}

# worst path of every endpoint under 0.5 ns
set worst ""
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$worst eq ""} {
  fail "no setup path at the slow corner"
}

set endpoints [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0.5 -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  set end [get_full_name [get_property $path_end endpoint]]
  if {$slack < 0.5 && (![dict exists $endpoints $end] || $slack < [lindex [dict get $endpoints $end] 0])} {
    dict set endpoints $end [list $slack $path_end]
  }
}
set ranked [lsort -real -index 0 [dict values $endpoints]]

# histogram
set lowest [expr {min(int(floor($worst * 10)), 4)}]
set bins [dict create]
for {set bin $lowest} {$bin < 5} {incr bin} {
  dict set bins $bin 0
}
set under_zero 0
set under_tenth 0
foreach entry $ranked {
  set slack [lindex $entry 0]
  dict incr bins [expr {int(floor($slack * 10))}]
  if {$slack < 0} {
    incr under_zero
  }
  if {$slack < 0.1} {
    incr under_tenth
  }
}

set csv [open $out/slack_histogram.csv w]
puts $csv "from_ns,to_ns,endpoints"
dict for {bin count} $bins {
  puts $csv [format "%.1f,%.1f,%d" [expr {$bin / 10.0}] [expr {($bin + 1) / 10.0}] $count]
}
close $csv

# failing endpoints by unit and kind
set details [dict create]
set counts [dict create]
set group_paths [dict create]
foreach entry $ranked {
  lassign $entry slack path_end
  if {$slack >= 0 && [dict size $details] >= 20} {
    break
  }
  set path [path_details $path_end]
  dict set details [dict get $path end] $path
  if {$slack < 0} {
    set key [list [dict get $path end_unit] [dict get $path start_unit] [dict get $path kind]]
    dict incr counts $key
    if {![dict exists $group_paths $key]} {
      dict set group_paths $key $path
    }
  }
}

# report
set clock_periods [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}]
set report [open $out/slack_profile.rpt w]
puts $report "setup at the slow corner after [dict get $stage_names $stage], [file tail $odb], [join $clock_periods {, }]"
puts $report [format "worst endpoint slack %.3f ns" $worst]
puts $report "endpoints under 0 ns: $under_zero"
puts $report "endpoints under 0.1 ns: $under_tenth"
puts $report ""

puts $report "histogram of endpoint slack"
puts $report [format "%9s %9s %9s" "from (ns)" "to (ns)" endpoints]
dict for {bin count} $bins {
  puts $report [format "%9.1f %9.1f %9d" [expr {$bin / 10.0}] [expr {($bin + 1) / 10.0}] $count]
}
puts $report ""

puts $report "failing endpoints by unit and kind, with the worst path of each group"
puts $report "Wire share is the net delay over the data path delay from the launching clock pin or input port, and distance runs\nbetween the start and end pins."
set row "%-18s %-18s %-11s %6s %8s %6s %9s %6s  %s"
puts $report [format $row "end unit" "start unit" kind count worst cells "dist (um)" wire path]
dict for {key path} $group_paths {
  lassign $key end_unit start_unit kind
  puts $report [format $row $end_unit $start_unit $kind [dict get $counts $key] [format %.3f [dict get $path slack]] \
    [dict get $path cells] [format %.0f [dict get $path distance]] [format %.2f [dict get $path wire_share]] \
    "[dict get $path start] -> [dict get $path end]"]
}
if {![dict size $group_paths]} {
  puts $report "no endpoint with negative slack"
}
puts $report ""

puts $report "worst paths"
set row "%8s %-11s %6s %9s %6s  %s"
puts $report [format $row slack kind cells "dist (um)" wire path]
foreach entry [lrange $ranked 0 19] {
  set path [dict get $details [get_full_name [get_property [lindex $entry 1] endpoint]]]
  puts $report [format $row [format %.3f [dict get $path slack]] [dict get $path kind] [dict get $path cells] \
    [format %.0f [dict get $path distance]] [format %.2f [dict get $path wire_share]] \
    "[dict get $path start] -> [dict get $path end]"]
}
if {![llength $ranked]} {
  puts $report "no endpoint under 0.5 ns"
}
close $report

# every section written
set stream [open $out/slack_profile.rpt]
set text [read $stream]
close $stream
foreach section {"worst endpoint slack" "endpoints under 0 ns" "endpoints under 0.1 ns" "histogram of endpoint slack"
    "failing endpoints by unit and kind" "worst paths"} {
  if {[string first $section $text] < 0} {
    fail "section '$section' missing from $out/slack_profile.rpt"
  }
}
if {[tcl::mathop::+ {*}[dict values $bins]] != [llength $ranked]} {
  fail "histogram holds [tcl::mathop::+ {*}[dict values $bins]] of [llength $ranked] endpoints"
}
if {[tcl::mathop::+ 0 {*}[dict values $counts]] != $under_zero} {
  fail "groups hold [tcl::mathop::+ 0 {*}[dict values $counts]] of $under_zero failing endpoints"
}
set stream [open $out/slack_histogram.csv]
set rows [llength [split [string trim [read $stream]] \n]]
close $stream
if {$rows < 2} {
  fail "no histogram rows in $out/slack_histogram.csv"
}

puts [format "slack profile: worst %.3f ns, %d endpoints under 0 ns and %d under 0.1 ns, in %s" $worst $under_zero \
  $under_tenth $out]
