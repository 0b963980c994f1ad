# Layout from the placed block to GDS, and the files that sign-off reads

# A changed script restarts the flow at its stage
CTS_SCRIPTS = flow/cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/clock_report.tcl flow/cell_report.tcl
ROUTE_SCRIPTS = flow/global_route.tcl flow/global_route_repair.tcl
FINAL_SCRIPTS = flow/final_setup.tcl flow/vt_swap.tcl flow/final_report.tcl

$(STAMPS)/cts: $(CTS_SCRIPTS) $(STAMPS)/place FORCE
	$(call content_stamp,rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*;)

$(STAMPS)/route: $(ROUTE_SCRIPTS) $(STAMPS)/cts FORCE
	$(call content_stamp,rm -f $(RESULTS)/5_* $(RESULTS)/6_*;)

$(STAMPS)/final: $(FINAL_SCRIPTS) $(STAMPS)/route FORCE
	$(call content_stamp,rm -f $(RESULTS)/6_*;)

LAYOUT_INPUTS = $(FLOW_INPUTS) $(STAMPS)/place

cts: $(LAYOUT_INPUTS) $(STAMPS)/cts
	$(ORFS) cts

# Global route alone, to judge a floorplan before detailed routing
grt: $(LAYOUT_INPUTS) $(STAMPS)/route
	$(ORFS) grt

route: $(LAYOUT_INPUTS) $(STAMPS)/route
	$(ORFS) route

# Sign-off reads the DEF, since the database is the router's own
final: $(LAYOUT_INPUTS) $(STAMPS)/final
	$(ORFS) finish
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(RESULTS)/6_final.v $(BUILD)/final.v

# Bumps over the block as sign-off's power sources, one file for each layout
.PHONY: power-sources
POWER_SOURCES = signoff/$(LAYOUT).power.toml
power-sources: $(POWER_SOURCES)

$(POWER_SOURCES): $(BUILD)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py --def $< --output $@

# Picture of the routed block
.PHONY: picture-routed
picture-routed: $(BUILD)/vpu_routed.png

$(BUILD)/vpu_routed.png: $(BUILD)/final.def flow/picture_routed.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VPU_PLAN=$(abspath $(VPU_PLAN)) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/picture_routed.tcl
