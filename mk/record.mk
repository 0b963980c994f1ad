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
path-classes: $(RECORD_DIR)/path_classes_800.txt $(RECORD_DIR)/path_classes_889.txt

$(RECORD_DIR)/path_classes_800.txt: $(SIGNOFF_1G25_OUT)/timing/func/SS/sta.tsv scripts/path_classes.py scripts/path_details.tcl
	mkdir -p $(@D)
	python3 scripts/path_classes.py --timing $(<D) --period 800 --output $@

$(RECORD_DIR)/path_classes_889.txt: $(SIGNOFF_OUT)/timing/func/SS/sta.tsv scripts/path_classes.py scripts/path_details.tcl
	mkdir -p $(@D)
	python3 scripts/path_classes.py --timing $(<D) --period 889 --output $@

path-classes-self-test:
	python3 scripts/path_classes.py --self-test
