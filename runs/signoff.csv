name,figure,value
jet_nwl,bench_bin_latency,49
jet_nwl,bench_block_cycles,8224
jet_nwl,bin_latency_spread,0
jet_nwl,cell_area_um2,1.28011e+06
jet_nwl,core_area_um2,2.97268e+06
jet_nwl,die_area_r3_um2,3.05317e+06
jet_nwl,die_area_um2,3.05317e+06
jet_nwl,excepted_endpoints,3204
jet_nwl,exceptions,10
jet_nwl,hold_slack_ns,0.061178
jet_nwl,max_delays_ns,13
jet_nwl,multicycles,3
jet_nwl,period_ns,7.142
jet_nwl,power_mw,31.6975
jet_nwl,setup_slack_ns,0.013835
jet_nwl,synth_cells,63534
jet_nwl,timed_endpoints,46296
jet_nwl,wire_length_um,4.97398e+06
jet_nwl_rev1,bench_bin_latency,49
jet_nwl_rev1,bench_block_cycles,8233
jet_nwl_rev1,bin_latency_spread,0
jet_nwl_rev1,cell_area_um2,1.3121e+06
jet_nwl_rev1,core_area_um2,3.1974e+06
jet_nwl_rev1,die_area_um2,3.27762e+06
jet_nwl_rev1,excepted_endpoints,3188
jet_nwl_rev1,exceptions,10
jet_nwl_rev1,hold_slack_ns,0.064201
jet_nwl_rev1,max_delays_ns,13
jet_nwl_rev1,multicycles,3
jet_nwl_rev1,period_ns,7.142
jet_nwl_rev1,power_mw,37.041
jet_nwl_rev1,setup_slack_ns,0.432894
jet_nwl_rev1,synth_cells,65138
jet_nwl_rev1,timed_endpoints,47402
jet_nwl_rev1,wire_length_um,4.4762e+06
