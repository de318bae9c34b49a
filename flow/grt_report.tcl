set out $::env(GRT_REPORT_DIR)
file mkdir $out

set stage "global routing"
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/sram_hold_report.tcl

write_def $out/jet_nwl.def
