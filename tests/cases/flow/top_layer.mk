# the flow's floorplan and scan settings with signals routed up to TopMetal2
export FLOORPLAN_UTILIZATION = 0.53
export FLOORPLAN_ASPECT = 2
export MACRO_HALO = 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export SCAN_TWINS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_CHAINS = 8
export SCAN_ACLK_CHAIN = 7
