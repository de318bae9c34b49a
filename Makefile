SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

DESIGN_CONFIG = $(CURDIR)/flow/config.mk
include flow/config.mk

SYNTH_DIR = $(FLOW_BUILD)/synth
RTL_COPY = $(SYNTH_DIR)/sources
PLACE_DIR = $(FLOW_BUILD)/place
CTS_DIR = $(FLOW_BUILD)/cts
GRT_DIR = $(FLOW_BUILD)/grt
ROUTE_DIR = $(FLOW_BUILD)/route
FINAL_DIR = $(FLOW_BUILD)/final
ECO_DIR = $(FLOW_BUILD)/eco
POWER_DIR = $(FLOW_BUILD)/power
EQUIV_DIR = $(abspath $(shell realpath -m build))/flow/equiv
ORFS_HOME = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
SIGNOFF_DIR = build/signoff

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC = constraints/jet_nwl_func.sdc
SHIFT_SDC = constraints/jet_nwl_shift.sdc
FLOORPLAN_SCRIPTS = flow/config.mk flow/floorplan.py flow/tracks.tcl flow/grt_layers.tcl flow/scan_swap.tcl flow/pdn.tcl \
  flow/check_grid.tcl
PLACE_SCRIPTS = flow/pin_places.tcl flow/port_regions.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/dpl_blockages.tcl flow/place_report.tcl flow/timing_report.tcl
CTS_SCRIPTS = flow/cts.mk flow/cts_prepare.tcl flow/cts.tcl flow/netlist_walk.tcl flow/clock_report.tcl \
  flow/timing_report.tcl flow/sram_hold_report.tcl tools/layout.mk
GRT_SCRIPTS = flow/route.mk flow/grt_layers.tcl flow/grt_report.tcl flow/netlist_walk.tcl flow/clock_report.tcl \
  flow/timing_report.tcl flow/sram_hold_report.tcl
ROUTE_SCRIPTS = flow/route.mk flow/fill.tcl flow/route_report.tcl
FINAL_SCRIPTS = flow/final_report.tcl flow/netlist_walk.tcl flow/clock_report.tcl flow/timing_report.tcl \
  flow/sram_hold_report.tcl flow/path_classes.tcl flow/metal_fill.tcl flow/metal_fill.py
CELL_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
UNIT_LISTS = $(wildcard tb/unit/*.f)
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --netlist $(SYNTH_DIR)/jet_nwl.v $(foreach lef,$(CELL_LEFS),--lef $(lef))

include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(ORFS_HOME) FLOW_BUILD=$(FLOW_BUILD) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

.PHONY: FORCE all synth floorplan place cts grt route final views update-views image final-image equiv early check-floorplan \
  check-floorplan-cases ci ci-targets lock bench mutants unit check-model check-two-cells check-three-cells clean

all: place equiv early check-floorplan

# synthesis, from a copy of the sources that the equivalence check reads too
synth: $(SYNTH_DIR)/jet_nwl.v

$(FLOW_BUILD)/rtl_files.txt: FORCE
	mkdir -p $(@D)
	echo "$(RTL_FILES)" | cmp -s - $@ || echo "$(RTL_FILES)" > $@

$(SYNTH_DIR)/jet_nwl.v: $(RTL_FILES) $(FLOW_BUILD)/rtl_files.txt $(FUNC_SDC) design.json tools/synth.tcl tools/tools.mk
	rm -rf $(SYNTH_DIR)
	mkdir -p $(RTL_COPY)
	cp --parents $(RTL_FILES) $(RTL_COPY)
	$(SYNTHESIZE) $(SYNTH_DIR) $(FUNC_SDC) $(THREADS) $(addprefix $(RTL_COPY)/,$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep ' cells$$' $(SYNTH_DIR)/cells.rpt

# floorplan, scan swap and power grid
floorplan: $(ORFS_RESULTS)/2_floorplan.odb

FLOORPLAN_GENERATOR = python3 flow/floorplan.py $(foreach lef,$(CELL_LEFS),--lef $(lef))

$(FLOORPLAN_DIR)/floorplan.json: $(SYNTH_DIR)/jet_nwl.v flow/floorplan.py flow/config.mk signoff/jet_nwl.limits.toml
	mkdir -p $(FLOORPLAN_DIR)
	$(FLOORPLAN_GENERATOR) --netlist $< --limits signoff/jet_nwl.limits.toml --out $(FLOORPLAN_DIR)

$(ORFS_RESULTS)/2_floorplan.odb: $(FLOORPLAN_DIR)/floorplan.json $(FLOORPLAN_SCRIPTS) $(FUNC_SDC) design.json
	rm -rf $(ORFS_HOME)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/jet_nwl.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

# placement, scan stitching and the placed reports
place: $(PLACE_DIR)/jet_nwl.def

$(PLACE_DIR)/jet_nwl.def: $(ORFS_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) $(POWER_DIR)/workload.vcd tools/power_test.tcl
	rm -rf $(PLACE_DIR)
	$(ORFS) do-place
	cat $(PLACE_DIR)/wns.rpt $(PLACE_DIR)/tns.rpt $(PLACE_DIR)/area.rpt

# Each later stage starts from the database of the one before and writes its own database, its DEF and
# its reports, so a changed stage is run again from there.

# clock tree, SRAM clock lead, timing repair on the built tree
cts: $(CTS_DIR)/jet_nwl.def

$(CTS_DIR)/jet_nwl.def: $(PLACE_DIR)/jet_nwl.def $(CTS_SCRIPTS)
	rm -rf $(CTS_DIR)
	$(ORFS) do-cts
	cat $(CTS_DIR)/sram_clock.rpt $(CTS_DIR)/wns.rpt $(CTS_DIR)/tns.rpt $(CTS_DIR)/hold.rpt
	cat $(CTS_DIR)/sram_clock.rpt $(CTS_DIR)/sram_hold_summary.rpt > runs/sram_hold_cts.rpt

# global route, repair on its wires, antennas
grt: $(GRT_DIR)/jet_nwl.def

$(GRT_DIR)/jet_nwl.def: $(CTS_DIR)/jet_nwl.def $(GRT_SCRIPTS)
	rm -rf $(GRT_DIR)
	$(ORFS) do-5_1_grt
	cat $(GRT_DIR)/wns.rpt $(GRT_DIR)/tns.rpt $(GRT_DIR)/hold.rpt $(GRT_DIR)/area.rpt

# fill and detailed route
route: $(ROUTE_DIR)/jet_nwl.def

$(ROUTE_DIR)/jet_nwl.def: $(GRT_DIR)/jet_nwl.def $(ROUTE_SCRIPTS)
	rm -rf $(ROUTE_DIR)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, metal fill, DEF, netlist and GDS with the front-end fill, and timing on extracted wires
final: $(FINAL_DIR)/jet_nwl.gds

$(FINAL_DIR)/jet_nwl.gds: $(ROUTE_DIR)/jet_nwl.def $(FINAL_SCRIPTS)
	rm -rf $(FINAL_DIR)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/jet_nwl.def
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/jet_nwl.v
	python3 flow/metal_fill.py gds --top $(DESIGN_NAME) --gds $(ORFS_RESULTS)/6_final.gds --out $(FINAL_DIR)/jet_nwl.gds
	cat $(FINAL_DIR)/wns.rpt $(FINAL_DIR)/tns.rpt $(FINAL_DIR)/hold.rpt $(FINAL_DIR)/area.rpt

# workload activity at the block's ports, and the power of each stage on it at the typical corner
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
WORKLOAD_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_ideal.v \
  $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v)
CLK_PERIOD_NS := $(shell python3 -c "import json; print([c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk'][0])")
# The placer prices power on a window of at most 2,048 cycles, so its file starts once the carriers are tracked.
WORKLOAD_WINDOW_NS := $(shell python3 -c "print(round(40000 * $(CLK_PERIOD_NS), 3))")
WORKLOAD_RUN = $(SIMULATE) --timescale 1ns/1ps -D FUNCTIONAL $(WORKLOAD_MODELS) $(RTL_FILES) $(BENCH_FILES) \
  scripts/workload_vcd.sv --top workload_vcd +test=workload +period_ns=$(CLK_PERIOD_NS)

.PHONY: workload-vcd power-place power-cts power-grt

workload-vcd: $(POWER_DIR)/workload.vcd

$(POWER_DIR)/workload.vcd: $(RTL_FILES) $(BENCH_FILES) scripts/workload_vcd.sv design.json
	mkdir -p $(@D)
	$(WORKLOAD_RUN) +vcd=$@ > $(POWER_DIR)/workload.log 2>&1
	$(WORKLOAD_RUN) +vcd=$(POWER_DIR)/window.vcd +vcd_from_ns=$(WORKLOAD_WINDOW_NS) > $(POWER_DIR)/window.log 2>&1
	tail -1 $(POWER_DIR)/workload.log | grep "^BENCH PASS"
	tail -1 $(POWER_DIR)/window.log | grep "^BENCH PASS"

PROFILE = PROFILE_VCD=$(POWER_DIR)/workload.vcd $(POWER_PROFILE)
PROFILE_LINES = "^Toggle coverage\|^Played\|^report_power\|^Energy\|^Sequential\|^Combinational\|^Clock\|^Macro\|^Total"

power-place: $(POWER_DIR)/place.rpt

power-cts: $(POWER_DIR)/cts.rpt

power-grt: $(POWER_DIR)/grt.rpt

$(POWER_DIR)/place.rpt: $(PLACE_DIR)/jet_nwl.def $(POWER_DIR)/workload.vcd tools/power_profile.tcl
	PROFILE_ODB=$(ORFS_RESULTS)/3_place.odb PROFILE_PROPAGATED=0 PROFILE_ROUTED=0 $(PROFILE) > $(@:.rpt=.log) 2>&1
	grep $(PROFILE_LINES) $(@:.rpt=.log) > $@
	cat $@

$(POWER_DIR)/cts.rpt: $(CTS_DIR)/jet_nwl.def $(POWER_DIR)/workload.vcd tools/power_profile.tcl
	PROFILE_ODB=$(ORFS_RESULTS)/4_cts.odb PROFILE_PROPAGATED=1 PROFILE_ROUTED=0 $(PROFILE) > $(@:.rpt=.log) 2>&1
	grep $(PROFILE_LINES) $(@:.rpt=.log) > $@
	cat $@

$(POWER_DIR)/grt.rpt: $(GRT_DIR)/jet_nwl.def $(POWER_DIR)/workload.vcd tools/power_profile.tcl
	PROFILE_ODB=$(ORFS_RESULTS)/5_1_grt.odb PROFILE_PROPAGATED=1 PROFILE_ROUTED=1 $(PROFILE) > $(@:.rpt=.log) 2>&1
	grep $(PROFILE_LINES) $(@:.rpt=.log) > $@
	cat $@

# sign-off power summed by unit and group, with the clock gates' and SRAMs' duties, from a sign-off run
POWER_RUN ?= $(SIGNOFF_DIR)/full
POWER_LIBS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(wildcard $(POWER_RUN)/power/macro*.lib)

.PHONY: power-breakdown layout-figures

# cells, buffers and clock tree levels of the layout after the ECO stage
layout-figures:
	python3 scripts/layout_figures.py --def $(ECO_DIR)/jet_nwl.def --netlist $(ECO_DIR)/jet_nwl.v \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) --clock clk --clock aclk

power-breakdown:
	POWER_RUN=$(POWER_RUN) POWER_OUT=$(POWER_RUN)/power/clock_pins.tsv POWER_LIBS="$(POWER_LIBS)" \
	  openroad -no_splash -no_init -threads $(THREADS) -exit scripts/power_clock_pins.tcl > $(POWER_RUN)/power/clock_pins.log 2>&1 \
	  || (tail -5 $(POWER_RUN)/power/clock_pins.log; exit 1)
	python3 scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv \
	  --clock-pins $(POWER_RUN)/power/clock_pins.tsv --netlist $(POWER_RUN)/layout/final.v \
	  --activity $(POWER_RUN)/activity/activity.tcl --clock clk --clock aclk > $(POWER_RUN)/power/breakdown.txt
	head -14 $(POWER_RUN)/power/breakdown.txt

# The layout's power at the 140 MHz grade: sign-off's power check with both periods of that grade, from a
# copy of design.json that the constraints read too.
GRADE140_DIR = build/grade140
GRADE140_POWER = $(SIGNOFF_DIR)/power140

.PHONY: power-140

$(GRADE140_DIR)/design.json: design.json
	mkdir -p $(@D)
	python3 -c "import json, sys; design = json.load(open('design.json')); \
	  periods = {'clk': 7.142, 'aclk': 14.284}; \
	  [clock.update(period_ns=periods[clock['port']], target_ns=periods[clock['port']]) for clock in design['clocks']]; \
	  json.dump(design, open('$@', 'w'), indent=2)"
	grep -c '"period_ns": 7.142' $@

power-140: $(GRADE140_DIR)/design.json
	JET_NWL_DESIGN=$(GRADE140_DIR)/design.json signoff run signoff/jet_nwl.toml -j $(THREADS) --only power \
	  -D design=$(GRADE140_DIR)/design.json --out $(GRADE140_POWER)

# checks of the placed design
early: $(PLACE_DIR)/jet_nwl.def
	signoff run signoff/jet_nwl.toml -j $(THREADS) --early $< --out $(SIGNOFF_DIR)/early

check-floorplan: $(PLACE_DIR)/jet_nwl.def
	$(CHECK_FLOORPLAN) --def $< --config flow/config.mk

# Each case spoils the placed design or the settings, and the check must find it.

check-floorplan-cases: $(PLACE_DIR)/jet_nwl.def
	mkdir -p $(FLOW_BUILD)/cases
	sed -f tests/cases/flow/flipped_macro.sed $< > $(FLOW_BUILD)/cases/flipped_macro.def
	if $(CHECK_FLOORPLAN) --def $(FLOW_BUILD)/cases/flipped_macro.def --config flow/config.mk > $(FLOW_BUILD)/cases/flipped_macro.log; then \
	  echo "floorplan check passed a flipped macro"; exit 1; fi
	grep "^FAIL macros: u_hist1 orientation N," $(FLOW_BUILD)/cases/flipped_macro.log
	if $(CHECK_FLOORPLAN) --def $< --config tests/cases/flow/top_layer.mk > $(FLOW_BUILD)/cases/top_layer.log; then \
	  echo "floorplan check passed signals on TopMetal2"; exit 1; fi
	grep "^FAIL settings: signal routing Metal2 to TopMetal2," $(FLOW_BUILD)/cases/top_layer.log
	if $(FLOORPLAN_GENERATOR) --netlist $(SYNTH_DIR)/jet_nwl.v --limits tests/cases/flow/small_die.toml \
	  --out $(FLOW_BUILD)/cases/small_die > $(FLOW_BUILD)/cases/small_die.log 2>&1; then \
	  echo "floorplan generator made an outline above the die limit"; exit 1; fi
	grep "^floorplan: die .* exceeds the limit of 1000000 um2" $(FLOW_BUILD)/cases/small_die.log
	$(call outline_case,wide_outline,2540.16,utilization 0.50.. lies outside 0.53 +/- 0.005)
	$(call outline_case,narrow_outline,2396.16,utilization 0.56.. lies outside 0.53 +/- 0.005)
	$(call outline_case,off_grid_outline,2470.5,held die width 2470.5 um is not a whole number of 0.96 um steps)
	$(call outline_case,off_ratio_outline,2474.88,die 2474.88 x 1236.06 um is 0.11% off 2:1)

# $(1) the case, $(2) a held die width that the generator must refuse, $(3) its message
define outline_case
	if FLOORPLAN_DIE_WIDTH=$(2) $(FLOORPLAN_GENERATOR) --netlist $(SYNTH_DIR)/jet_nwl.v --limits signoff/jet_nwl.limits.toml \
	  --out $(FLOW_BUILD)/cases/$(1) > $(FLOW_BUILD)/cases/$(1).log 2>&1; then \
	  echo "floorplan generator took the die width $(2)"; exit 1; fi
	grep "^floorplan: $(3)" $(FLOW_BUILD)/cases/$(1).log
endef

# hand-off views: GDS, DEF and netlist after the ECO stage, LEF, Liberty and SPEF at both corners, SDC
VIEWS_DIR = build/views
VIEWS_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(CELL_LEFS)
# the cell library that the flow and sign-off time with, which differs from the kit's own copy in its tables
VIEWS_CELL_LIBS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
# $(1) the layout's folder, $(2) the views' folder, $(3) the layout named in the models' first line. The
# LEF abstract names none, so that a metal-only change leaves it equal to the one it was made on.
VIEWS_RUN = VIEWS_DIR=$(2) VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(1)/jet_nwl.def \
  VIEWS_SDC=$(2)/jet_nwl_views.sdc $(PNR_EXE) -threads $(THREADS) -exit flow/views.tcl

define write_views
	rm -rf $(2)
	mkdir -p $(2)
	cp $(1)/jet_nwl.gds $(1)/jet_nwl.def $(1)/jet_nwl.v $(SHIFT_SDC) $(2)/
	python3 scripts/handoff_sdc.py --sdc $(FUNC_SDC) --design design.json --out $(2)/jet_nwl_func.sdc
	cp $(1)/after/slow.spef $(2)/jet_nwl_slow.spef
	cp $(1)/after/fast.spef $(2)/jet_nwl_fast.spef
	grep -v "^set_driving_cell" $(FUNC_SDC) > $(2)/jet_nwl_views.sdc
	VIEWS_CORNER=slow VIEWS_LIBS="$(VIEWS_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" VIEWS_SPEF=$(2)/jet_nwl_slow.spef VIEWS_LEF=$(2)/jet_nwl.lef $(call VIEWS_RUN,$(1),$(2)) > $(2)/slow.log 2>&1 \
	  || (tail -20 $(2)/slow.log; exit 1)
	VIEWS_CORNER=fast VIEWS_LIBS="$(VIEWS_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)" VIEWS_SPEF=$(2)/jet_nwl_fast.spef VIEWS_LEF= $(call VIEWS_RUN,$(1),$(2)) > $(2)/fast.log 2>&1 \
	  || (tail -20 $(2)/fast.log; exit 1)
	rm $(2)/jet_nwl_views.sdc
	sed -i '1s|.*|# generated by make views (flow/views.tcl) from the layout after the ECO stage|' $(2)/jet_nwl.lef
	sed -i '1s|.*|/* generated by make views (flow/views.tcl) from $(3) */|' \
	  $(2)/jet_nwl_slow.lib $(2)/jet_nwl_fast.lib
	ls $(2)
endef

views: $(VIEWS_DIR)/jet_nwl_fast.lib

$(VIEWS_DIR)/jet_nwl_fast.lib: $(ECO_DIR)/jet_nwl.gds flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) design.json scripts/handoff_sdc.py
	$(call write_views,$(ECO_DIR),$(VIEWS_DIR),the layout after the ECO stage)

# The LEF abstract and the timing models are committed in views/, and sign-off holds them equal to the
# views just built ([[rebuilt]]). This copies the built ones there after a change of the layout.
COMMITTED_VIEWS = jet_nwl.lef jet_nwl_slow.lib jet_nwl_fast.lib

update-views: $(VIEWS_DIR)/jet_nwl_fast.lib
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# picture of the placed layout, 2 um a pixel
IMAGE_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(CELL_LEFS)

image: $(PLACE_DIR)/jet_nwl.png

final-image: $(FINAL_DIR)/jet_nwl.png

%/jet_nwl.png: %/jet_nwl.def flow/layout_image.tcl
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=2.0 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_image.tcl > $(@D)/image.log 2>&1 || (tail -5 $(@D)/image.log; exit 1)
	test -s $@

# sign-off checks of the sources
lock:
	signoff run signoff/jet_nwl.toml -j $(THREADS) --only lock,design,bench,coverage --out $(SIGNOFF_DIR)/sources

bench:
	signoff run signoff/jet_nwl.toml -j $(THREADS) --only bench --out $(SIGNOFF_DIR)/bench

# mutants run alone, on eight cores, in about eight minutes
MUTANT_THREADS ?= 8

mutants:
	signoff run signoff/jet_nwl.toml -j $(MUTANT_THREADS) --only mutants --out $(SIGNOFF_DIR)/mutants

# unit testbenches, one run each. A testbench ends with BENCH FAIL and a zero exit status when a check
# fails, so its log must hold BENCH PASS and no BENCH FAIL.
UNIT_DIR = build/unit

unit:
	mkdir -p $(UNIT_DIR)
	for list in $(UNIT_LISTS); do \
	  name=$$(basename $$list .f); \
	  echo "unit: $$list"; \
	  $(SIMULATE) -f $$list --top $${name}_tb --seed 1 > $(UNIT_DIR)/$$name.log 2>&1 || { tail -20 $(UNIT_DIR)/$$name.log; exit 1; }; \
	  grep "^BENCH" $(UNIT_DIR)/$$name.log; \
	  grep -q "^BENCH PASS" $(UNIT_DIR)/$$name.log || exit 1; \
	  ! grep -q "^BENCH FAIL" $(UNIT_DIR)/$$name.log || exit 1; \
	done

# the whole-engine model on one strong cell: nine runs on four processes, about half a minute, outside CI
check-model:
	python3 tests/cases/strong_cell/check.py --jobs 4

# two cells on one carrier through the whole-engine model: eight listed pairs and 56 random ones on four
# processes, about two minutes, outside CI
check-two-cells:
	python3 tests/cases/two_cells/check.py --jobs 4
	python3 tests/cases/two_cells/check.py --jobs 4 --random 56 --seed 11

# three or four cells on one carrier through the whole-engine model: two listed runs and 30 random ones of
# eight half-frames on four processes, about four minutes, outside CI
check-three-cells:
	python3 tests/cases/three_cells/check.py --jobs 4
	python3 tests/cases/three_cells/check.py --jobs 4 --random 30 --seed 31

CI_TARGETS = lock mutants place equiv early check-floorplan check-floorplan-cases

ci: $(CI_TARGETS)

ci-targets:
	@echo $(CI_TARGETS)

clean:
	rm -rf $(FLOW_BUILD) $(SIGNOFF_DIR)

include scripts/checks.mk
include scripts/doc.mk
include scripts/views_check.mk
include flow/eco.mk
include scripts/image.mk
include scripts/slack_profile.mk
