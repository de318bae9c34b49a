export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
export FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan

export DESIGN_NAME = jet_nwl
export PLATFORM = ihp-sg13g2

# synthesis
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/jet_nwl.v
export SDC_FILE = $(PROJECT_DIR)/constraints/jet_nwl_func.sdc
export JET_NWL_DESIGN = $(PROJECT_DIR)/design.json
export FUNC_SDC_FILE = $(SDC_FILE)

# kit SRAMs, with views at every corner
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_64x32_c2 RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
export FLOORPLAN_UTILIZATION = 0.53
export FLOORPLAN_ASPECT = 2
export FLOORPLAN_RATIO_TOLERANCE = 0.001
export FLOORPLAN_UTILIZATION_BAND = 0.005
# the outline of release 3.0, set by its netlist at 53% and held for its later layouts (release 2.0 held
# 2,538.24 um, releases 1.0 to 1.3 2,560.32 um)
export FLOORPLAN_DIE_WIDTH = 2470.08
export FLOORPLAN_MARGIN = 10
export FLOORPLAN_EAST_STRIP = 150
export FLOORPLAN_BUFFER_GAP = 100
export FLOORPLAN_WEST_PASSAGE = 40
export FLOORPLAN_EAST_PASSAGE = 30
export FLOORPLAN_EAST_PASSAGE_DENSITY = 50
export FLOORPLAN_GAP_DENSITY = 30
export FLOORPLAN_OPENING = 200
export FLOORPLAN_CHANNEL_DENSITY = 50
export FLOORPLAN_STRAP_DENSITY = 40
export FLOORPLAN_STRAP_CLEARANCE = 2
export FLOORPLAN_STRAP_MOUTH = 100
export FLOORPLAN_PIN_PITCH = 4
export MACRO_HALO = 10
export MACRO_CHANNEL = 226.8
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
# The floorplan's timing repair runs on wire load estimates that placement redoes. Its pin swaps gain
# nothing there and leave logic that the equivalence proof can no longer follow through the synthesis
# stages, so it keeps the pins as synthesized. Later repairs are not affected.
floorplan do-floorplan: export SKIP_PIN_SWAP = 1
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/grt_layers.tcl
export GRT_ADJUST_METAL2 = 0.5
export GRT_ADJUST_METAL3 = 0.5
export GRT_ADJUST_UPPER = 0.15

# power grid
export PDN_TOP_WIDTH = 8.0
export PDN_TOP_SPACING = 4.0
export PDN_TOP_PITCH = 100.8
export PDN_STRAP_PITCH = 90.72
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# scan
export SCAN_TWINS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_CHAINS = 8
export SCAN_ACLK_CHAIN = 7
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# port register stages at their edges
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/port_regions.tcl
export PORT_REGION_DENSITY = 0.4
export PORT_REGION_MARGIN = 20
export PORT_REGION_DEPTH = 20

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.70
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/dpl_blockages.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
export PLACE_REPORT_DIR = $(FLOW_BUILD)/place

# spare cells, added after global placement and legalized with the logic
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_PITCH = 200
export SPARE_COUNT = 600
export SPARE_CLUSTER = sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
  sg13g2_a21o_1 sg13g2_mux2_1
export SPARE_TIE = sg13g2_tielo L_LO

# clock tree, routing and the final views
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
