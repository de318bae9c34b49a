# clock tree
# Sign-off holds every net of this kit to eight loads, clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.3
# Leaves aim at 180 ps at the registers at the slow corner, which gave 116 ps at the typical one, where
# sign-off allows 150 ps. The libraries' own pace gave 84 ps, with more and larger buffers.
export CTS_MAX_SLEW = 0.18
export MAX_FANOUT = 8
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_REPORT_DIR = $(FLOW_BUILD)/cts
export CLOCK_PAD_BUFFER = sg13g2_buf_2

# SRAM clock lead
export SRAM_CLOCK_LEAD = 0.4
export SRAM_CLOCK_BUFFER = sg13g2_buf_4
export SRAM_CLOCK_REACH = 600

# repair on the built tree, with both corners loaded
# The stock repair would run before the constraints are read again with the tree built, so the hook
# repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1
# The repairs give slack beyond their target to power, so they keep 0.1 ns in hand for the routed wires.
# With no margin, routed layouts missed setup by up to 0.053 ns on paths that met at global routing.
export SETUP_SLACK_MARGIN = 0.1
export SKIP_REPORT_METRICS = 1
