set block [ord::get_db_block]

# The capture enable leaves the input unit's register and reaches every clock gate and SRAM enable in
# one cycle with no exception, so it is reported as a group of its own.
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    lappend enables [$inst getName]/GATE
  } elseif {[string match RM_IHPSG13_* $master]} {
    foreach pin {A_MEN B_MEN} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend enables [$inst getName]/$pin
      }
    }
  }
}
set capture [get_cells -quiet {u_input.capture*}]
if {[llength $capture] != 1 || [llength $enables] == 0} {
  error "capture enable: [llength $capture] registers and [llength $enables] enables found"
}
group_path -name capture_en -from $capture -to [get_pins $enables]

# slow corner, derates and uncertainty from the constraints
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $out/setup_slow.rpt
report_checks -corner slow -path_delay max -path_group rpt_ready -digits 3 > $out/rpt_ready.rpt
report_checks -corner slow -path_delay max -path_group capture_en -group_path_count 3 -digits 3 > $out/capture_en.rpt
report_checks -corner slow -path_delay max -path_group capture_en -group_path_count [llength $enables] \
  -endpoint_path_count 1 -format end -digits 3 >> $out/capture_en.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $out/hold_fast.rpt
report_checks -corner slow -path_delay min -group_path_count 5 -digits 3 > $out/hold_slow.rpt

# every failing endpoint, for triage by unit
report_checks -corner slow -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 3 > $out/setup_endpoints.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 3 > $out/hold_endpoints.rpt

report_wns -digits 3 > $out/wns.rpt
report_tns -digits 3 > $out/tns.rpt
report_worst_slack -max -digits 3 > $out/setup.rpt
report_worst_slack -min -digits 3 > $out/hold.rpt
report_design_area > $out/area.rpt

# port groups, setup at the slow corner and hold at the fast one, with the register at the far end
set port_groups {
  in_* in {in_valid in_capture_en in_i[*] in_q[*]}
  bin_* out {bin_*}
  rpt_valid/rpt_data out {rpt_valid rpt_data[*]}
  rpt_ready in {rpt_ready}
  s_axi_*_in in {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_rready}
  s_axi_*_out out {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*]}
  bist_*_in in {bist_en bist_sel[*] bist_addr[*] bist_wdata[*] bist_half bist_men bist_wen bist_ren}
  bist_rdata out {bist_rdata[*]}
  scan_in in {scan_in[*]}
  scan_out out {scan_out[*]}
  resets in {rst_n aresetn}
}

proc port_worst {ports direction delay corner} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst {}
  foreach path_end [find_timing_paths $side [get_ports $ports] -path_delay $delay -corner $corner \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set far [expr {$direction eq "in" ? [get_property $path_end endpoint] : [get_property $path_end startpoint]}]
      set near [expr {$direction eq "in" ? [get_property $path_end startpoint] : [get_property $path_end endpoint]}]
      set worst [list $slack [get_full_name $near] [get_full_name $far]]
    }
  }
  return $worst
}

proc pin_point {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  set inst [$block findInst [file dirname $name]]
  if {$inst eq "NULL"} {
    return {}
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set file [open $out/ports.rpt w]
puts $file [format "%-20s %8s %8s %8s  %s" group setup hold distance "worst setup path"]
foreach {group direction ports} $port_groups {
  set setup [port_worst $ports $direction max slow]
  set hold [port_worst $ports $direction min fast]
  # the constraints lift hold from the raw resets
  if {$group eq "resets" && $hold eq ""} {
    set hold {"-"}
  }
  if {$setup eq "" || $hold eq ""} {
    error "ports: no timed path at $group"
  }
  lassign $setup setup_slack near far
  set distance ""
  set near_point [pin_point $near]
  set far_point [pin_point $far]
  if {$near_point ne "" && $far_point ne ""} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set distance [format %.0f [expr {(abs([lindex $near_point 0] - [lindex $far_point 0]) \
      + abs([lindex $near_point 1] - [lindex $far_point 1])) / double($units)}]]
  }
  puts $file [format "%-20s %8.3f %8s %8s  %s -> %s" $group $setup_slack \
    [expr {[string is double [lindex $hold 0]] ? [format %.3f [lindex $hold 0]] : "-"}] $distance \
    {*}[expr {$direction eq "in" ? [list $near $far] : [list $far $near]}]]
}
close $file
