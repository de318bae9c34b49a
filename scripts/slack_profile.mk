# endpoint slack of a saved stage at the slow corner, by unit and kind of path
STAGE_DATABASE_place = 3_place.odb
STAGE_DATABASE_cts = 4_cts.odb
STAGE_DATABASE_grt = 5_1_grt.odb
SLACK_PROFILE_DIR ?= $(FLOW_BUILD)/profile/$(STAGE)
SLACK_PROFILE_CASES ?= $(FLOW_BUILD)/cases/slack_profile
SLACK_PROFILE_CELLS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
SLACK_PROFILE_RUN = $(PNR_EXE) -threads $(THREADS) -exit flow/slack_profile.tcl
SLACK_PROFILE = SLOW_LIB_FILES="$(SLACK_PROFILE_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" \
  FAST_LIB_FILES="$(SLACK_PROFILE_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)" $(SLACK_PROFILE_RUN)

.PHONY: slack-profile slack-profile-cases

# The saved database is read as it stands, so the report never starts the flow.
slack-profile:
	mkdir -p $(SLACK_PROFILE_DIR)
	rm -f $(SLACK_PROFILE_DIR)/slack_profile.rpt $(SLACK_PROFILE_DIR)/slack_histogram.csv
	SLACK_STAGE=$(STAGE) SLACK_ODB=$(ORFS_RESULTS)/$(STAGE_DATABASE_$(STAGE)) SLACK_OUT=$(SLACK_PROFILE_DIR) \
	  $(SLACK_PROFILE) > $(SLACK_PROFILE_DIR)/slack_profile.log 2>&1 \
	  || (grep "^FAIL" $(SLACK_PROFILE_DIR)/slack_profile.log || tail -20 $(SLACK_PROFILE_DIR)/slack_profile.log; exit 1)
	cat $(SLACK_PROFILE_DIR)/slack_profile.rpt
	tail -1 $(SLACK_PROFILE_DIR)/slack_profile.log

# Each case takes one input away, and the report must stop at it with a FAIL line.
SLACK_CASE = SLACK_STAGE=cts SLACK_ODB=$(SLACK_PROFILE_CASES)/missing.odb SLACK_OUT=$(SLACK_PROFILE_CASES)/out

slack-profile-cases:
	rm -rf $(SLACK_PROFILE_CASES)
	mkdir -p $(SLACK_PROFILE_CASES)
	if $(SLACK_CASE) $(SLACK_PROFILE) > $(SLACK_PROFILE_CASES)/database.log 2>&1; then \
	  echo "slack profile passed a missing database"; exit 1; fi
	grep "^FAIL slack profile: no database $(SLACK_PROFILE_CASES)/missing.odb$$" $(SLACK_PROFILE_CASES)/database.log
	if $(SLACK_CASE) SLOW_LIB_FILES=$(SLACK_PROFILE_CASES)/missing.lib FAST_LIB_FILES=$(SLACK_PROFILE_CASES)/missing.lib \
	  $(SLACK_PROFILE_RUN) > $(SLACK_PROFILE_CASES)/library.log 2>&1; then \
	  echo "slack profile passed a missing library"; exit 1; fi
	grep "^FAIL slack profile: no library $(SLACK_PROFILE_CASES)/missing.lib$$" $(SLACK_PROFILE_CASES)/library.log
	if $(SLACK_CASE) SDC_FILE=$(SLACK_PROFILE_CASES)/missing.sdc $(SLACK_PROFILE) > $(SLACK_PROFILE_CASES)/constraints.log 2>&1; then \
	  echo "slack profile passed missing constraints"; exit 1; fi
	grep "^FAIL slack profile: no constraints $(SLACK_PROFILE_CASES)/missing.sdc$$" $(SLACK_PROFILE_CASES)/constraints.log
