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
