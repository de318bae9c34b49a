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
