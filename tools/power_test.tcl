# Placement and its repair price the power of the workload's window, and registers line up by their clocks
# so that the trees behind the clock gates stay short.
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope workload_vcd/bench/dut
set_opt_config -area_per_power $::env(POWER_AREA_PER_POWER) -spend_slack $::env(POWER_SPEND_SLACK)
