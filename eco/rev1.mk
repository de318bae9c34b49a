# Revision 1: PARAMS [11:8] and STATUS [2], a metal-only change on the layout after the ECO stage.
# The design's own files stay as they are. The change is a patch on a copy of them, whose synthesis gives
# the reference netlist for equivalence, and a script that wires spare gates into the routed database.
REV1_DIR = build/eco_rev1
REV1_SRC = $(REV1_DIR)/src
REV1_RESULTS = $(ORFS_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/eco_rev1
REV1_VIEWS = $(REV1_DIR)/views
REV1_COPIED = rtl tb model tests/cases design.json
REV1_RTL = $(addprefix $(REV1_SRC)/,$(RTL_FILES))
REV1_SCRIPTS = eco/rev1.mk eco/rev1_plan.py flow/eco_metal.tcl flow/eco_metal_report.tcl flow/eco_timing.tcl \
  flow/eco_extract.tcl flow/metal_fill.py
REV1_LIBERTY = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: rev1-sources rev1-synth rev1 rev1-views rev1-update-views rev1-unit rev1-bench

# patched copy of the sources, and its design description for sign-off
rev1-sources: $(REV1_DIR)/design.json

$(REV1_DIR)/design.json: eco/rev1.patch $(shell git ls-files $(REV1_COPIED))
	rm -rf $(REV1_SRC)
	mkdir -p $(REV1_SRC)
	cp -r --parents $(REV1_COPIED) $(REV1_SRC)/
	patch -d $(REV1_SRC) -p1 --no-backup-if-mismatch < eco/rev1.patch
	python3 eco/rev1_design.py --design $(REV1_SRC)/design.json --prefix $(REV1_SRC) --out $@

# testbench of the patched copy, in CI too
rev1-bench: $(REV1_DIR)/design.json
	signoff run signoff/jet_nwl_rev1.toml -j $(THREADS) --only design,bench --out $(SIGNOFF_DIR)/rev1_bench

# reference netlist of the changed RTL, from the same synthesis script and constraints
rev1-synth: $(REV1_DIR)/synth/jet_nwl.v

$(REV1_DIR)/synth/jet_nwl.v: SYNTH_DIR = $(REV1_DIR)/synth

$(REV1_DIR)/synth/jet_nwl.v: $(REV1_DIR)/design.json $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(FUNC_SDC) $(THREADS) $(REV1_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	head -4 $(@D)/cells.rpt | tail -1

# The patch is planned from the netlist and DEF after the ECO stage, wired and routed in one session on
# that stage's final database, and then goes through the final stage's fill, reports and GDS as that
# stage does. It is timed on its own extraction.
rev1: $(REV1_DIR)/jet_nwl.gds

$(REV1_DIR)/jet_nwl.gds: $(ECO_DIR)/jet_nwl.gds $(REV1_DIR)/synth/jet_nwl.v $(REV1_SCRIPTS)
	rm -rf $(REV1_DIR)/layout $(REV1_DIR)/after $(REV1_RESULTS) $(ORFS_HOME)/*/$(PLATFORM)/$(DESIGN_NAME)/eco_rev1
	mkdir -p $(REV1_DIR)/layout $(REV1_RESULTS)
	python3 eco/rev1_plan.py --netlist $(ECO_DIR)/jet_nwl.v --def $(ECO_DIR)/jet_nwl.def --liberty $(REV1_LIBERTY) \
	  --out $(REV1_DIR)/layout/plan.tcl > $(REV1_DIR)/layout/plan.rpt
	ECO_METAL_DIR=$(REV1_DIR)/layout ECO_METAL_START=$(ECO_RESULTS)/6_final.odb ECO_METAL_PLAN=$(REV1_DIR)/layout/plan.tcl \
	  ECO_METAL_RESULTS=$(REV1_RESULTS) $(PNR_EXE) -threads $(THREADS) -exit flow/eco_metal.tcl > $(REV1_DIR)/layout/eco.log 2>&1 \
	  || (tail -20 $(REV1_DIR)/layout/eco.log; exit 1)
	cp $(ECO_RESULTS)/5_route.sdc $(REV1_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco_rev1 FINAL_REPORT_DIR=$(abspath $(REV1_DIR)/layout) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) FLOW_VARIANT=eco_rev1 do-gds
	cp $(REV1_RESULTS)/6_final.def $(REV1_DIR)/jet_nwl.def
	cp $(REV1_RESULTS)/6_final.v $(REV1_DIR)/jet_nwl.v
	ECO_DEF=$(REV1_DIR)/jet_nwl.def ECO_SPEF_DIR=$(REV1_DIR)/after $(ECO_EXTRACT) > $(REV1_DIR)/layout/extract.log 2>&1 \
	  || (tail -20 $(REV1_DIR)/layout/extract.log; exit 1)
	$(ECO_TIMING) ECO_DIR=$(REV1_DIR)/layout ECO_ODB=$(REV1_RESULTS)/6_final.odb ECO_SPEF_DIR=$(REV1_DIR)/after \
	  ECO_METAL_PLAN=$(REV1_DIR)/layout/plan.tcl $(PNR_EXE) -threads $(THREADS) -exit flow/eco_metal_report.tcl \
	  > $(REV1_DIR)/layout/report.log 2>&1 || (tail -20 $(REV1_DIR)/layout/report.log; exit 1)
	python3 flow/metal_fill.py gds --top $(DESIGN_NAME) --gds $(REV1_RESULTS)/6_final.gds --out $@
	cat $(REV1_DIR)/layout/plan.rpt $(REV1_DIR)/layout/changes.rpt $(REV1_DIR)/layout/patch.rpt $(REV1_DIR)/layout/slack_after.rpt

# hand-off views of revision 1, written as those of the base layout
rev1-views: $(REV1_VIEWS)/jet_nwl_fast.lib

$(REV1_VIEWS)/jet_nwl_fast.lib: $(REV1_DIR)/jet_nwl.gds flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call write_views,$(REV1_DIR),$(REV1_VIEWS),the layout of revision 1 after its metal-only ECO)

rev1-update-views: $(REV1_VIEWS)/jet_nwl_fast.lib
	mkdir -p views/rev1
	cp $(REV1_VIEWS)/jet_nwl_slow.lib $(REV1_VIEWS)/jet_nwl_fast.lib views/rev1/

# unit testbenches of the patched copy
rev1-unit: $(REV1_DIR)/design.json
	cd $(REV1_SRC) && for list in $(UNIT_LISTS); do \
	  echo "unit: $$list"; \
	  $(SIMULATE) -f $$list --top $$(basename $$list .f)_tb --seed 1 || exit 1; \
	done
