VIEWS_CHECK_DIR = build/viewcheck
VIEWS_CHECK_LEF ?= build/views/jet_nwl.lef
VIEWS_CHECK_SLOW_LIB ?= build/views/jet_nwl_slow.lib
VIEWS_CHECK_FAST_LIB ?= build/views/jet_nwl_fast.lib
VIEWS_CHECK_SIGNOFF ?= build/signoff/full/timing/func
VIEWS_CHECK_PARASITICS ?= $(patsubst %/timing/func,%/parasitics,$(VIEWS_CHECK_SIGNOFF))
VIEWS_CHECK_NETLIST ?= $(ECO_DIR)/jet_nwl.v
VIEWS_CHECK_SDC ?= $(FUNC_SDC)
VIEWS_CHECK_TOLERANCE ?= 0.05
VIEWS_CHECK_CELLS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
VIEWS_CHECK_THREADS ?= 2

.PHONY: check-views check-views-cases

VIEWS_CHECK_RUN = VIEWS_TECH_LEF=$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
  VIEWS_CELL_LEF=$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef VIEWS_TOLERANCE=$(VIEWS_CHECK_TOLERANCE) \
  openroad -no_splash -no_init -threads $(VIEWS_CHECK_THREADS) -exit scripts/check_views.tcl

VIEWS_CHECK = VIEWS_STEP=model VIEWS_BLOCK_LEF=$(VIEWS_CHECK_LEF) VIEWS_SIGNOFF=$(VIEWS_CHECK_SIGNOFF) $(VIEWS_CHECK_RUN)

VIEWS_FLAT_TIMING = VIEWS_STEP=flat VIEWS_NETLIST=$(VIEWS_CHECK_NETLIST) VIEWS_SDC=$(VIEWS_CHECK_SDC) \
  VIEWS_MACRO_LEFS="$(ADDITIONAL_LEFS)" $(VIEWS_CHECK_RUN)

VIEWS_CHECK_SLOW = VIEWS_CORNER=slow_1p08V_125C VIEWS_CELL_LIB=$(VIEWS_CHECK_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  VIEWS_MACRO_LIBS="$(ADDITIONAL_SLOW_LIBS)" VIEWS_SPEF=$(VIEWS_CHECK_PARASITICS)/slow_1p08V_125C.spef
VIEWS_CHECK_FAST = VIEWS_CORNER=fast_1p32V_m40C VIEWS_CELL_LIB=$(VIEWS_CHECK_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  VIEWS_MACRO_LIBS="$(ADDITIONAL_FAST_LIBS)" VIEWS_SPEF=$(VIEWS_CHECK_PARASITICS)/fast_1p32V_m40C.spef

# Each corner takes two sessions, the flat netlist and then the model against its table. Both corners
# run, and any session failing fails the target.
check-views:
	mkdir -p $(VIEWS_CHECK_DIR)
	status=0; \
	$(VIEWS_CHECK_SLOW) VIEWS_OUT=$(VIEWS_CHECK_DIR) $(VIEWS_FLAT_TIMING) > $(VIEWS_CHECK_DIR)/slow_flat.log 2>&1 || status=1; \
	$(VIEWS_CHECK_SLOW) VIEWS_BLOCK_LIB=$(VIEWS_CHECK_SLOW_LIB) VIEWS_FLAT_TABLE=$(VIEWS_CHECK_DIR)/flat_slow_1p08V_125C.tsv \
	  VIEWS_OUT=$(VIEWS_CHECK_DIR) $(VIEWS_CHECK) > $(VIEWS_CHECK_DIR)/slow.log 2>&1 || status=1; \
	$(VIEWS_CHECK_FAST) VIEWS_OUT=$(VIEWS_CHECK_DIR) $(VIEWS_FLAT_TIMING) > $(VIEWS_CHECK_DIR)/fast_flat.log 2>&1 || status=1; \
	$(VIEWS_CHECK_FAST) VIEWS_BLOCK_LIB=$(VIEWS_CHECK_FAST_LIB) VIEWS_FLAT_TABLE=$(VIEWS_CHECK_DIR)/flat_fast_1p32V_m40C.tsv \
	  VIEWS_OUT=$(VIEWS_CHECK_DIR) $(VIEWS_CHECK) > $(VIEWS_CHECK_DIR)/fast.log 2>&1 || status=1; \
	grep -h "^FAIL\|^views: .*:" $(VIEWS_CHECK_DIR)/slow_flat.log $(VIEWS_CHECK_DIR)/slow.log \
	  $(VIEWS_CHECK_DIR)/fast_flat.log $(VIEWS_CHECK_DIR)/fast.log; \
	exit $$status

# A model without an output pin, a model with one arc 0.1 ns late, the fast model against the slow
# corner's netlist, missing models and parasitics, a design file without clock periods, a flat table of
# another corner and one without paths must fail.
VIEWS_CASES = $(VIEWS_CHECK_DIR)/cases
VIEWS_CASES_FLAT = $(VIEWS_CASES)/flat_slow_1p08V_125C.tsv
VIEWS_CASE = $(VIEWS_CHECK_SLOW) VIEWS_OUT=$(VIEWS_CASES) VIEWS_FLAT_TABLE=$(VIEWS_CASES_FLAT)

check-views-cases:
	mkdir -p $(VIEWS_CASES)
	$(VIEWS_CHECK_SLOW) VIEWS_OUT=$(VIEWS_CASES) $(VIEWS_FLAT_TIMING) > $(VIEWS_CASES)/flat.log 2>&1 || (tail -5 $(VIEWS_CASES)/flat.log; exit 1)
	sed -f tests/cases/views/drop_rpt_valid.sed $(VIEWS_CHECK_SLOW_LIB) > $(VIEWS_CASES)/no_rpt_valid.lib
	! grep -q 'pin("rpt_valid")' $(VIEWS_CASES)/no_rpt_valid.lib
	if $(VIEWS_CASE) VIEWS_BLOCK_LIB=$(VIEWS_CASES)/no_rpt_valid.lib $(VIEWS_CHECK) \
	  > $(VIEWS_CASES)/no_rpt_valid.log 2>&1; then echo "view check passed a model without rpt_valid"; exit 1; fi
	grep "^FAIL views: LEF pin rpt_valid has no pin in the Liberty model" $(VIEWS_CASES)/no_rpt_valid.log
	sed -f tests/cases/views/late_capture_en.sed $(VIEWS_CHECK_SLOW_LIB) > $(VIEWS_CASES)/late_capture_en.lib
	test $$(diff $(VIEWS_CHECK_SLOW_LIB) $(VIEWS_CASES)/late_capture_en.lib | grep -c '^>') -eq 18
	if $(VIEWS_CASE) VIEWS_BLOCK_LIB=$(VIEWS_CASES)/late_capture_en.lib $(VIEWS_CHECK) \
	  > $(VIEWS_CASES)/late_capture_en.log 2>&1; then echo "view check passed a late setup arc at in_capture_en"; exit 1; fi
	grep "^FAIL views: slow_1p08V_125C in_\* setup: model and flat timing differ by .* at in_capture_en," \
	  $(VIEWS_CASES)/late_capture_en.log
	if $(VIEWS_CASE) VIEWS_BLOCK_LIB=$(VIEWS_CHECK_FAST_LIB) $(VIEWS_CHECK) \
	  > $(VIEWS_CASES)/wrong_corner.log 2>&1; then echo "view check passed the fast model at the slow corner"; exit 1; fi
	grep "^FAIL views: slow_1p08V_125C bin_\* setup: model and flat timing differ" $(VIEWS_CASES)/wrong_corner.log
	if $(VIEWS_CASE) VIEWS_BLOCK_LIB=$(VIEWS_CASES)/missing.lib $(VIEWS_CHECK) \
	  > $(VIEWS_CASES)/missing.log 2>&1; then echo "view check passed a missing model"; exit 1; fi
	grep "^FAIL views: missing input .*missing.lib" $(VIEWS_CASES)/missing.log
	if $(VIEWS_CHECK_SLOW) VIEWS_SPEF=$(VIEWS_CASES)/missing.spef VIEWS_OUT=$(VIEWS_CASES)/missing_spef $(VIEWS_FLAT_TIMING) \
	  > $(VIEWS_CASES)/missing_spef.log 2>&1; then echo "flat timing passed missing parasitics"; exit 1; fi
	grep "^FAIL views: missing input .*missing.spef" $(VIEWS_CASES)/missing_spef.log
	sed 's/"period_ns"/"period"/' design.json > $(VIEWS_CASES)/no_period.json
	if JET_NWL_DESIGN=$(VIEWS_CASES)/no_period.json $(VIEWS_CASE) VIEWS_BLOCK_LIB=$(VIEWS_CHECK_SLOW_LIB) \
	  $(VIEWS_CHECK) > $(VIEWS_CASES)/no_period.log 2>&1; then echo "view check passed a design file without periods"; exit 1; fi
	grep "^FAIL views: .*no_period.json gives no period for clk" $(VIEWS_CASES)/no_period.log
	sed 's/^corner\t.*/corner\tfast_1p32V_m40C/' $(VIEWS_CASES_FLAT) > $(VIEWS_CASES)/flat_fast_label.tsv
	if $(VIEWS_CASE) VIEWS_FLAT_TABLE=$(VIEWS_CASES)/flat_fast_label.tsv VIEWS_BLOCK_LIB=$(VIEWS_CHECK_SLOW_LIB) $(VIEWS_CHECK) \
	  > $(VIEWS_CASES)/flat_corner.log 2>&1; then echo "view check passed a flat table of the fast corner"; exit 1; fi
	grep "^FAIL views: .*flat_fast_label.tsv is timed at 'fast_1p32V_m40C', not at slow_1p08V_125C" $(VIEWS_CASES)/flat_corner.log
	grep -v "^path" $(VIEWS_CASES_FLAT) > $(VIEWS_CASES)/flat_empty.tsv
	if $(VIEWS_CASE) VIEWS_FLAT_TABLE=$(VIEWS_CASES)/flat_empty.tsv VIEWS_BLOCK_LIB=$(VIEWS_CHECK_SLOW_LIB) $(VIEWS_CHECK) \
	  > $(VIEWS_CASES)/flat_empty.log 2>&1; then echo "view check passed a flat table without paths"; exit 1; fi
	grep "^FAIL views: .*flat_empty.tsv holds no path" $(VIEWS_CASES)/flat_empty.log
