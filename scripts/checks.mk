CHECKS_DIR = build/checks
CHECK_THREADS ?= 2
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SLOW_CELLS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

include tools/checks.mk

# design under check, the placed netlist until the flow writes its final views after the ECO stage
SCAN_NETLIST ?= $(FLOW_BUILD)/place/jet_nwl.v
CLOCK_DEF ?= $(FLOW_BUILD)/eco/jet_nwl.def
CLOCK_SPEF ?=
CURRENT_DEF ?= $(FLOW_BUILD)/eco/jet_nwl.def
CURRENT_DIR ?= $(SIGNOFF_DIR)/full/ir
UTILIZATION_DEF ?= $(FLOW_BUILD)/place/jet_nwl.def
NO_TREE_DEF ?= $(FLOW_BUILD)/place/jet_nwl.def

.PHONY: signoff signoff-own signoff-own-cases scan-shift scan-shift-cases reset-x reset-x-cases \
  clock-skew clock-skew-cases current-density current-density-cases ir-share ir-share-cases utilization top-layers \
  top-layers-cases

# The sign-off command, the project's own scripts and the unit testbenches all run, and any one failing
# fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=

# The unit testbenches take about a quarter of an hour on one thread, so they run beside the sign-off run.
signoff: $(FLOW_BUILD)/eco/jet_nwl.gds $(VIEWS_DIR)/jet_nwl_fast.lib
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	$(MAKE) --no-print-directory unit > $(SIGNOFF_DIR)/unit.log 2>&1 & unit=$$!; \
	signoff run signoff/jet_nwl.toml -j 8 --out $(SIGNOFF_DIR)/full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory signoff-own SCAN_NETLIST=$(FLOW_BUILD)/eco/jet_nwl.v \
	  CLOCK_SPEF=$(SIGNOFF_DIR)/full/parasitics/slow_1p08V_125C.spef || status=1; \
	wait $$unit || { echo "signoff: unit testbenches failed"; status=1; }; \
	grep "^unit:\|BENCH" $(SIGNOFF_DIR)/unit.log; \
	exit $$status

signoff-own:
	status=0; \
	for check in scan-shift reset-x clock-skew current-density ir-share utilization top-layers; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff-own: $$check failed"; status=1; }; \
	done; \
	exit $$status

signoff-own-cases: scan-shift-cases reset-x-cases clock-skew-cases current-density-cases ir-share-cases top-layers-cases

# scan shift through every chain of the netlist
SCAN_SHIFT = python3 scripts/scan_shift.py --liberty $(SLOW_CELLS) \
  $(foreach lib,$(ADDITIONAL_SLOW_LIBS),--macro-liberty $(lib)) --simulator "$(SIMULATE_CHECK)"

scan-shift:
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --out $(CHECKS_DIR)/scan

scan-shift-cases:
	mkdir -p $(CHECKS_DIR)/cases
	python3 tests/cases/checks/spoil_scan.py $(SCAN_NETLIST) $(CHECKS_DIR)/cases/scan_cut.v --cut 5000
	if $(SCAN_SHIFT) --netlist $(CHECKS_DIR)/cases/scan_cut.v --out $(CHECKS_DIR)/cases/scan_cut > $(CHECKS_DIR)/cases/scan_cut.log; then \
	  echo "scan shift passed a cut chain"; exit 1; fi
	grep "^FAIL scan: chain" $(CHECKS_DIR)/cases/scan_cut.log
	grep "^FAIL scan: .* flip-flops on the chains" $(CHECKS_DIR)/cases/scan_cut.log
	python3 tests/cases/checks/spoil_scan.py $(SCAN_NETLIST) $(CHECKS_DIR)/cases/scan_swap.v --swap 2000 9000
	if $(SCAN_SHIFT) --netlist $(CHECKS_DIR)/cases/scan_swap.v --out $(CHECKS_DIR)/cases/scan_swap > $(CHECKS_DIR)/cases/scan_swap.log; then \
	  echo "scan shift passed two swapped scan inputs"; exit 1; fi
	grep "^FAIL scan: chain" $(CHECKS_DIR)/cases/scan_swap.log
	python3 tests/cases/checks/spoil_scan.py $(SCAN_NETLIST) $(CHECKS_DIR)/cases/scan_enable.v --tie-enable 7000
	if $(SCAN_SHIFT) --netlist $(CHECKS_DIR)/cases/scan_enable.v --out $(CHECKS_DIR)/cases/scan_enable > $(CHECKS_DIR)/cases/scan_enable.log; then \
	  echo "scan shift passed a flip-flop outside the enable tree"; exit 1; fi
	grep "^FAIL scan: enable tree: 1 of [0-9]* test enables are not on the tree" $(CHECKS_DIR)/cases/scan_enable.log

# four-state reset of the RTL
RESET_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_ideal.v \
  $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v)
RESET_X = python3 scripts/reset_x.py --define FUNCTIONAL $(foreach model,$(RESET_MODELS),--model $(model)) \
  --simulator "$(SIMULATE_CHECK)"

reset-x:
	$(RESET_X) --rtl $(RTL_FILES) --out $(CHECKS_DIR)/reset

reset-x-cases:
	rm -rf $(CHECKS_DIR)/cases/rtl
	mkdir -p $(CHECKS_DIR)/cases/rtl
	cp $(RTL_FILES) $(CHECKS_DIR)/cases/rtl/
	sed -f tests/cases/checks/axi_no_reset.sed rtl/nwl_axi_regs.sv > $(CHECKS_DIR)/cases/rtl/nwl_axi_regs.sv
	! cmp -s rtl/nwl_axi_regs.sv $(CHECKS_DIR)/cases/rtl/nwl_axi_regs.sv
	if $(RESET_X) --rtl $(addprefix $(CHECKS_DIR)/cases/rtl/,$(notdir $(RTL_FILES))) --out $(CHECKS_DIR)/cases/reset \
	  > $(CHECKS_DIR)/cases/reset.log; then echo "reset check passed a register without reset"; exit 1; fi
	grep "^XCHECK UNKNOWN .* s_axi_awready" $(CHECKS_DIR)/cases/reset.log
	grep "^FAIL reset: [1-9][0-9]* unknown" $(CHECKS_DIR)/cases/reset.log

# clock skew and insertion delay at the port registers, slow corner
CLOCK_SKEW = CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS)" CHECK_LIBS="$(SLOW_CELLS) $(ADDITIONAL_SLOW_LIBS)" CHECK_SDC=$(FUNC_SDC) \
  CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_SPEF=$(CLOCK_SPEF) CHECK_SKEW_LIMIT=0.6 CHECK_INSERTION_LIMIT=2.7 CHECK_MAX_FANOUT=8 \
  openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit scripts/port_clock_skew.tcl

clock-skew:
	mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$(CLOCK_DEF) $(CLOCK_SKEW) > $(CHECKS_DIR)/clock.log 2>&1 || { grep -v "^\[" $(CHECKS_DIR)/clock.log; exit 1; }
	grep "^PASS\|^clock:" $(CHECKS_DIR)/clock.log

# The placed design has no clock tree yet, so the check must refuse to measure it.
clock-skew-cases:
	mkdir -p $(CHECKS_DIR)/cases
	if CHECK_DEF=$(NO_TREE_DEF) $(CLOCK_SKEW) > $(CHECKS_DIR)/cases/clock_no_tree.log 2>&1; then \
	  echo "clock check passed a design without a clock tree"; exit 1; fi
	grep "^FAIL clock: clk: port drives [0-9]* pins" $(CHECKS_DIR)/cases/clock_no_tree.log
	grep "^clock: clk has no clock tree" $(CHECKS_DIR)/cases/clock_no_tree.log

# DC current density of the supply grid, from the sign-off run's currents
CURRENT_DENSITY = python3 scripts/check_current_density.py --tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS),--lef $(lef))

current-density:
	$(CURRENT_DENSITY) --def $(CURRENT_DEF) --currents $(CURRENT_DIR) --net VDD --net VSS

current-density-cases:
	$(CURRENT_DENSITY) --def tests/cases/checks/grid.def --currents tests/cases/checks/current_good --net VDD
	mkdir -p $(CHECKS_DIR)/cases
	for case in over garbled missing; do \
	  if $(CURRENT_DENSITY) --def tests/cases/checks/grid.def --currents tests/cases/checks/current_$$case --net VDD \
	    > $(CHECKS_DIR)/cases/current_$$case.log; then echo "current check passed the $$case case"; exit 1; fi; \
	done
	grep "^FAIL current: Metal1 worst 113.6%" $(CHECKS_DIR)/cases/current_over.log
	grep "^FAIL current: Via2 worst 112.5%" $(CHECKS_DIR)/cases/current_over.log
	grep "^FAIL current: .*:15: .* is not read" $(CHECKS_DIR)/cases/current_garbled.log
	grep "^FAIL current: missing .*current_missing/VDD.current.csv" $(CHECKS_DIR)/cases/current_missing.log

# TopVia2 and TopMetal2 are left to the chip, which fills TopMetal2 over the block to the kit's global
# minimum (rule TM2.c), so the block must draw none and its abstract must leave both free.
TOP_LAYERS = python3 scripts/check_top_layers.py --top $(DESIGN_NAME)
TOP_LAYERS_GDS ?= $(FLOW_BUILD)/eco/jet_nwl.gds
TOP_LAYERS_LEF ?= views/jet_nwl.lef

top-layers:
	$(TOP_LAYERS) --gds $(TOP_LAYERS_GDS) --lef $(TOP_LAYERS_LEF)

top-layers-cases:
	mkdir -p $(CHECKS_DIR)/cases
	python3 tests/cases/checks/topmetal2_gds.py $(CHECKS_DIR)/cases/topmetal2.gds $(DESIGN_NAME)
	sed -f tests/cases/checks/lef_topmetal2.sed $(TOP_LAYERS_LEF) > $(CHECKS_DIR)/cases/topmetal2.lef
	if $(TOP_LAYERS) --gds $(CHECKS_DIR)/cases/topmetal2.gds --lef $(CHECKS_DIR)/cases/topmetal2.lef \
	  > $(CHECKS_DIR)/cases/top_layers.log; then echo "layer check passed TopMetal2 in the block"; exit 1; fi
	grep "^FAIL layers: 1 shapes on TopMetal2" $(CHECKS_DIR)/cases/top_layers.log
	grep "^FAIL layers: the LEF abstract uses TopMetal2 in obstruction" $(CHECKS_DIR)/cases/top_layers.log
	if $(TOP_LAYERS) --gds $(CHECKS_DIR)/cases/missing.gds --lef $(TOP_LAYERS_LEF) > $(CHECKS_DIR)/cases/top_layers_missing.log; then \
	  echo "layer check passed a missing GDS"; exit 1; fi
	grep "^FAIL layers: cannot read .*missing.gds" $(CHECKS_DIR)/cases/top_layers_missing.log

# utilization at the floorplan, with the rest of the floorplan check
utilization:
	$(CHECK_FLOORPLAN) --def $(UTILIZATION_DEF) --config flow/config.mk

# The block's share of the static drop, 1% of the supply from its TopMetal1 pins, fed only where the chip's
# TopMetal2 straps may cross at their widest spacing (Integration notes, TopVia2 connection). Sign-off's own
# power and drop analysis runs at each corner with those feed points.
IR_SHARE_DIR = build/irshare
IR_SHARE_DEF ?= $(FLOW_BUILD)/eco/jet_nwl.def
IR_SHARE_PITCH = 200
IR_SHARE_PCT = 1.0
IR_SHARE_CORNERS = slow_1p08V_125C typ_1p20V_25C
IR_SHARE = python3 scripts/ir_share.py

ir-share:
	mkdir -p $(IR_SHARE_DIR)
	status=0; \
	for corner in $(IR_SHARE_CORNERS); do \
	  $(IR_SHARE) config --def $(IR_SHARE_DEF) --include signoff/jet_nwl.toml --corner $$corner --net VDD --net VSS \
	    --pitch $(IR_SHARE_PITCH) --out $(IR_SHARE_DIR)/$$corner.toml || exit 1; \
	  signoff run $(IR_SHARE_DIR)/$$corner.toml -j 4 --only power,ir --out $(SIGNOFF_DIR)/ir_$$corner \
	    > $(IR_SHARE_DIR)/$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in $(IR_SHARE_CORNERS); do \
	  $(IR_SHARE) check --report $(SIGNOFF_DIR)/ir_$$corner/report.json --limit-pct $(IR_SHARE_PCT) --label $$corner \
	    || status=1; \
	done; \
	exit $$status

# a report without the drop figures, and a share below the drop of a run, must fail
ir-share-cases:
	mkdir -p $(IR_SHARE_DIR)/cases
	if $(IR_SHARE) check --report tests/cases/checks/ir_no_figures.json --limit-pct $(IR_SHARE_PCT) --label case \
	  > $(IR_SHARE_DIR)/cases/no_figures.log; then echo "drop check passed a report without figures"; exit 1; fi
	grep "^FAIL ir: .*no drop figures in the ir check" $(IR_SHARE_DIR)/cases/no_figures.log
	if $(IR_SHARE) check --report tests/cases/checks/ir_report.json --limit-pct 0.1 --label case \
	  > $(IR_SHARE_DIR)/cases/over.log; then echo "drop check passed a drop above its share"; exit 1; fi
	grep "^FAIL ir: case VDD worst drop 0.245% (2.94 mV at .*) against 0.1%" $(IR_SHARE_DIR)/cases/over.log
	$(IR_SHARE) check --report tests/cases/checks/ir_report.json --limit-pct $(IR_SHARE_PCT) --label case
	if $(IR_SHARE) config --def tests/cases/checks/grid.def --include signoff/jet_nwl.toml --corner typ_1p20V_25C \
	  --net VDD --net VSS --pitch $(IR_SHARE_PITCH) --out $(IR_SHARE_DIR)/cases/grid.toml > $(IR_SHARE_DIR)/cases/no_vss.log; then \
	  echo "feed points made for a grid without VSS straps"; exit 1; fi
	grep "^FAIL ir: .*no TopMetal1 straps of VSS" $(IR_SHARE_DIR)/cases/no_vss.log
