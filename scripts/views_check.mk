VIEWS_CHECK_DIR = build/viewcheck
VIEWS_CHECK_LEF ?= build/views/jet_nwl.lef
VIEWS_CHECK_SLOW_LIB ?= build/views/jet_nwl_slow.lib
VIEWS_CHECK_FAST_LIB ?= build/views/jet_nwl_fast.lib
VIEWS_CHECK_SIGNOFF ?= build/signoff/full/timing/func
VIEWS_CHECK_TOLERANCE ?= 0.05
VIEWS_CHECK_CELLS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
VIEWS_CHECK_THREADS ?= 2

.PHONY: check-views check-views-cases

VIEWS_CHECK = VIEWS_TECH_LEF=$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
  VIEWS_CELL_LEF=$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef VIEWS_BLOCK_LEF=$(VIEWS_CHECK_LEF) \
  VIEWS_SIGNOFF=$(VIEWS_CHECK_SIGNOFF) VIEWS_TOLERANCE=$(VIEWS_CHECK_TOLERANCE) \
  openroad -no_splash -no_init -threads $(VIEWS_CHECK_THREADS) -exit scripts/check_views.tcl

VIEWS_CHECK_SLOW = VIEWS_CORNER=slow_1p08V_125C VIEWS_CELL_LIB=$(VIEWS_CHECK_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_CHECK_FAST = VIEWS_CORNER=fast_1p32V_m40C VIEWS_CELL_LIB=$(VIEWS_CHECK_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib

# one session for each corner; both run, and either failing fails the target
check-views:
	mkdir -p $(VIEWS_CHECK_DIR)
	status=0; \
	$(VIEWS_CHECK_SLOW) VIEWS_BLOCK_LIB=$(VIEWS_CHECK_SLOW_LIB) VIEWS_OUT=$(VIEWS_CHECK_DIR) $(VIEWS_CHECK) \
	  > $(VIEWS_CHECK_DIR)/slow.log 2>&1 || status=1; \
	$(VIEWS_CHECK_FAST) VIEWS_BLOCK_LIB=$(VIEWS_CHECK_FAST_LIB) VIEWS_OUT=$(VIEWS_CHECK_DIR) $(VIEWS_CHECK) \
	  > $(VIEWS_CHECK_DIR)/fast.log 2>&1 || status=1; \
	grep -h "^FAIL\|^views: .*:" $(VIEWS_CHECK_DIR)/slow.log $(VIEWS_CHECK_DIR)/fast.log; \
	exit $$status

# A model without an output pin, the fast model timed against the slow corner's sign-off, and a design
# file without clock periods must fail.
VIEWS_CASES = $(VIEWS_CHECK_DIR)/cases

check-views-cases:
	mkdir -p $(VIEWS_CASES)
	sed -f tests/cases/views/drop_rpt_valid.sed $(VIEWS_CHECK_SLOW_LIB) > $(VIEWS_CASES)/no_rpt_valid.lib
	! grep -q 'pin("rpt_valid")' $(VIEWS_CASES)/no_rpt_valid.lib
	if $(VIEWS_CHECK_SLOW) VIEWS_BLOCK_LIB=$(VIEWS_CASES)/no_rpt_valid.lib VIEWS_OUT=$(VIEWS_CASES) $(VIEWS_CHECK) \
	  > $(VIEWS_CASES)/no_rpt_valid.log 2>&1; then echo "view check passed a model without rpt_valid"; exit 1; fi
	grep "^FAIL views: LEF pin rpt_valid has no pin in the Liberty model" $(VIEWS_CASES)/no_rpt_valid.log
	if $(VIEWS_CHECK_SLOW) VIEWS_BLOCK_LIB=$(VIEWS_CHECK_FAST_LIB) VIEWS_OUT=$(VIEWS_CASES) $(VIEWS_CHECK) \
	  > $(VIEWS_CASES)/wrong_corner.log 2>&1; then echo "view check passed the fast model at the slow corner"; exit 1; fi
	grep "^FAIL views: slow_1p08V_125C bin_\* setup: model and sign-off differ" $(VIEWS_CASES)/wrong_corner.log
	if $(VIEWS_CHECK_SLOW) VIEWS_BLOCK_LIB=$(VIEWS_CASES)/missing.lib VIEWS_OUT=$(VIEWS_CASES) $(VIEWS_CHECK) \
	  > $(VIEWS_CASES)/missing.log 2>&1; then echo "view check passed a missing model"; exit 1; fi
	grep "^FAIL views: missing input .*missing.lib" $(VIEWS_CASES)/missing.log
	sed 's/"period_ns"/"period"/' design.json > $(VIEWS_CASES)/no_period.json
	if JET_NWL_DESIGN=$(VIEWS_CASES)/no_period.json $(VIEWS_CHECK_SLOW) VIEWS_BLOCK_LIB=$(VIEWS_CHECK_SLOW_LIB) VIEWS_OUT=$(VIEWS_CASES) \
	  $(VIEWS_CHECK) > $(VIEWS_CASES)/no_period.log 2>&1; then echo "view check passed a design file without periods"; exit 1; fi
	grep "^FAIL views: .*no_period.json gives no period for clk" $(VIEWS_CASES)/no_period.log
