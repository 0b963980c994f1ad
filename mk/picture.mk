# Floorplan picture for the README
.PHONY: picture-floorplan picture-floorplan-doc
picture-floorplan: $(BUILD)/vpu_floorplan.png

# The offscreen GUI waits for input after a script error, so a time limit ends the run
$(BUILD)/vpu_floorplan.png: $(BUILD)/final.def flow/picture_floorplan.tcl flow/zones.tcl $(VPU_PLAN)
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VPU_PLAN=$(abspath $(VPU_PLAN)) \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -threads 1 -gui flow/picture_floorplan.tcl

# The copy in doc/images is generated and changes only through this target
picture-floorplan-doc: $(BUILD)/vpu_floorplan.png
	mkdir -p doc/images
	cp $< doc/images/$(LAYOUT)_floorplan.png
