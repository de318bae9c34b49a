# layout tool options that OpenROAD lacks
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The flags replace the stock
# clustering settings, so the fanout limit is given again.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# power pricing in global placement and the repair after it, on the workload's port activity
export PRE_GLOBAL_PLACE_TCL = $(CURDIR)/tools/power_test.tcl
export PRE_RESIZE_TCL = $(CURDIR)/tools/power_test.tcl
export POWER_TEST_VCD = $(POWER_DIR)/window.vcd
export POWER_AREA_PER_POWER = 1
export POWER_SPEND_SLACK = 1
