# Worst paths for the run record, on the layout and parasitics of the last sign-off run

RECORD_DIR = $(BUILD)/record
RECORD_SESSIONS = func_slow func_fast shift_slow shift_fast

.PHONY: record-paths
record-paths: $(foreach session,$(RECORD_SESSIONS),$(RECORD_DIR)/$(session).rpt)

$(RECORD_DIR)/%.rpt: $(SIGNOFF_OUT)/layout/final.def flow/record_paths.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	spef=$(abspath $(SIGNOFF_OUT))/parasitics/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	RECORD_MODE=$$mode RECORD_CORNER=$$corner RECORD_OUT=$(abspath $@) RECORD_DEF=$(abspath $<) RECORD_SPEF=$$spef \
	  RECORD_CONSTRAINTS=$(abspath constraints) \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/record_paths.tcl) RUN_LOG_NAME_STEM=record_$* > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

# Setup endpoints by path class at each grade, from the sign-off runs' timing
# at the slow corner, with depth, wire and skew of each class's worst path
.PHONY: path-classes path-classes-self-test
path-classes: $(RECORD_DIR)/path_classes_889.txt $(if $(filter vpu,$(LAYOUT)),$(RECORD_DIR)/path_classes_800.txt)

$(RECORD_DIR)/path_classes_800.txt: $(SIGNOFF_1G25_OUT)/timing/func/SS/sta.tsv scripts/path_classes.py scripts/path_details.tcl
	mkdir -p $(@D)
	python3 scripts/path_classes.py --timing $(<D) --period 800 --output $@

$(RECORD_DIR)/path_classes_889.txt: $(SIGNOFF_OUT)/timing/func/SS/sta.tsv scripts/path_classes.py scripts/path_details.tcl
	mkdir -p $(@D)
	python3 scripts/path_classes.py --timing $(<D) --period 889 --output $@

path-classes-self-test:
	python3 scripts/path_classes.py --self-test

# Setup endpoints of the placed block by path class, with placement
# parasitics and ideal clocks, to judge a floorplan before the tree
.PHONY: placed-classes
PLACED_SLACK_MAX = 100

placed-classes: $(BUILD)/placed_classes.txt

$(BUILD)/placed_classes.txt: $(RESULTS)/3_place.odb flow/placed_endpoints.tcl scripts/path_classes.py
	ENDPOINTS_OUT=$(abspath $(BUILD))/placed_endpoints.tsv ENDPOINTS_SLACK_MAX=$(PLACED_SLACK_MAX) \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/placed_endpoints.tcl) RUN_LOG_NAME_STEM=3_endpoints > $(BUILD)/placed_endpoints.log 2>&1 \
	  || { tail -20 $(BUILD)/placed_endpoints.log; exit 1; }
	python3 scripts/path_classes.py --placed $(BUILD)/placed_endpoints.tsv --period $(VPU_CLK_PERIOD) \
	  --slack-max $(PLACED_SLACK_MAX) --output $@
