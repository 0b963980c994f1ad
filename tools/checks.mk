# The simulator and the router's database, for the project's own checks

# Four-state run from X; exits nonzero on $error: $(call four_state_sim,FILE_LIST,TOP,LOG)
four_state_sim = poppy sim -f $(1) --top $(2) > $(3) 2>&1

# The router writes a database that the open tools cannot read, so the
# floorplan step is handed over as DEF
$(CHECKS_BUILD)/floorplan.def: $(RESULTS)/2_floorplan.odb scripts/write_def.tcl
	mkdir -p $(@D)
	CHECK_ODB=$< CHECK_DEF=$@ $(LAYOUT_EXE) -exit scripts/write_def.tcl > $(CHECKS_BUILD)/floorplan_def.log 2>&1 \
	  || { tail -5 $(CHECKS_BUILD)/floorplan_def.log; exit 1; }
