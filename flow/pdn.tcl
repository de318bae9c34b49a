# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the TopMetal1 pairs, which are the block's supply pins; TopMetal2 is left to the chip
# The stacks from the rails to TopMetal1 keep to two cuts a level, so that each takes about three
# Metal2 and Metal4 tracks from the rows under a strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -spacing $::env(PDN_TOP_SPACING) \
  -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_rows 1 -max_columns 2

# The Metal5 straps run the same way as the rails, so they form a grid of their own and only tie the
# TopMetal1 straps together. Each lies midway between two rails, 0.67 um clear of the stacks of both
# nets. A strap centred on a rail put its TopVia1 array over that rail's stack, and the overlapping
# cuts broke TV1.a. Offsets here place a strap's centre.
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid straps -layer Metal5 -nets VDD -width 2.0 -pitch $::env(PDN_STRAP_PITCH) -offset 5.67
add_pdn_stripe -grid straps -layer Metal5 -nets VSS -width 2.0 -pitch $::env(PDN_STRAP_PITCH) -offset 32.13
add_pdn_stripe -grid straps -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -spacing $::env(PDN_TOP_SPACING) \
  -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET)
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps dense enough that the shortest Metal4 supply band (18.9 um) is always crossed
# by a whole strap of its own net
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 3.78
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
