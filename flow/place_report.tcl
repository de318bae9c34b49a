set out $::env(PLACE_REPORT_DIR)
file mkdir $out
set block [ord::get_db_block]

write_def $out/jet_nwl.def
write_verilog $out/jet_nwl.v

# every cell on both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/grid_$net.rpt
}

# constraints reach every port and endpoint
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $out/check_setup.rpt
if {[file size $out/check_setup.rpt] > 0} {
  error "constraints leave endpoints open, see $out/check_setup.rpt"
}

source $::env(FLOW_DIR)/timing_report.tcl
