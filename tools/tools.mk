THREADS ?= 4
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# synthesis
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# layout
PNR_EXE = $(shell command -v laypnr)
include tools/layout.mk

# simulation
SIMULATE = poppy sim

# power of a saved stage on the workload's port activity, from the layout tool's own run of the netlist
POWER_PROFILE = $(PNR_EXE) -threads $(THREADS) -exit tools/power_profile.tcl

# equivalence of the placed netlist with the RTL, macros compared at their pins
# An x of the RTL (a read past the end of a table) may take any value, as synthesis is free to choose one.
EQUIV_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
EQUIV_LIST = [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
comma = ,

equiv: $(EQUIV_DIR)/report.json

$(EQUIV_DIR)/report.json: $(PLACE_DIR)/jet_nwl.def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.found $(addprefix $(RTL_COPY)/,$(RTL_FILES)) 2> $(EQUIV_DIR)/ref.log
	python3 tools/drop_output.py $(PLACE_DIR)/jet_nwl.v $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: $(EQUIV_LIST)" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'aclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 300" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1 || (tail -20 run.log; rm -f report.json; exit 1)
	grep -o "Verdict: [A-Z]*[^:]*" $(EQUIV_DIR)/run.log
