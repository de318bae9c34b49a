lassign $argv out_dir sdc_file threads
set sources [lrange $argv 3 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_64x32_c2 RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count $threads

# slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires from the process, not a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# the clock gates stay as instantiated; no new ones, and no probe or hold cells
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers keep their polarity. Constant, unread and duplicate registers go, and the register record
# names each one that went and the register that took its place.
set_design_rules -same_polarity
set_register_policy free

read_rtl -top jet_nwl $sources
read_sdc -read_dir /opt/signoff -read_dir [pwd] $sdc_file

# copies kept on purpose: the correlator lanes' own reference and round start, which hold the broadcast
# fanout inside each lane, and the bin output stage in the east port strip
set_dont_touch [get_cells {u_corr.g_lane*.u_lane.first* u_corr.g_lane*.u_lane.signs* u_bin_out.xfer_*}]

# Two registers hold one constant in some bits but feed logic that the sign-off RTL check can only pair
# if they stay: the loop unit's window start and the filter bank's event fill.
set_dont_touch [get_cells {u_loop.res_start* u_pfb.event_fill*}]

# area-oriented mapping at the clock of the constraints
synthesize -goal area -effort high -stages $out_dir/stages
write_netlist $out_dir/jet_nwl.v
write_register_record $out_dir/registers.tsv

report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
