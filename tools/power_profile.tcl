# power of a saved stage on the workload's port activity, at the typical corner
set platform $::env(FLOW_HOME)/platforms/$::env(PLATFORM)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $::env(ADDITIONAL_TYP_LIBS) {
  read_liberty $lib
}
read_db $::env(PROFILE_ODB)
read_sdc $::env(SDC_FILE)
if {$::env(PROFILE_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {$::env(PROFILE_ROUTED)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_power_profile -input_vcd $::env(PROFILE_VCD) -scope workload_vcd/bench/dut
report_power
