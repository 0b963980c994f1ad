# Haridwar-VPU implementation flow

NUM_CORES ?= 8
BUILD ?= build/flow
SYNTH_DIR = $(BUILD)/synth
WORK_HOME = $(abspath $(BUILD)/orfs)
RESULTS = $(WORK_HOME)/results/asap7/vpu/base
STAMPS = $(BUILD)/stamps

RTL_FILES = rtl/vpu_pkg.sv $(filter-out rtl/vpu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
VPU_SDC = $(firstword $(wildcard constraints/flow.sdc) $(BUILD)/provisional.sdc)
VPU_NETLIST = $(abspath $(SYNTH_DIR)/vpu.v)
VPU_OUTLINE = $(abspath $(firstword $(wildcard flow/outline.mk) $(BUILD)/outline.mk))

include tools/tools.mk

# The platform sets its own list, so ours goes on the command line. RVT is only
# for the cells that the wrappers instantiate.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(WORK_HOME) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
  VPU_NETLIST=$(VPU_NETLIST) VPU_SDC=$(abspath $(VPU_SDC)) VPU_OUTLINE=$(VPU_OUTLINE) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place ci-flow cts route final picture clean-flow

synth: $(SYNTH_DIR)/vpu.v

$(abspath $(BUILD)/outline.mk): $(SYNTH_DIR)/vpu.v flow/outline.py
	python3 flow/outline.py $(SYNTH_DIR)/cells_flat.txt --output $@ \
	  --liberty $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	  --lef $(foreach m,fakeram7_64x256 fakeregfile_64x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)

# Netlist and constraints enter the flow as its synthesis results. The flow is
# told to take these two as they are, so it would not notice a new copy, and
# we remove the database made from the old one.
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/vpu.v
	mkdir -p $(@D)
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(VPU_SDC) $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc
	cp $< $@

# A changed script restarts the flow at its stage
FLOORPLAN_SCRIPTS = flow/config.mk flow/dont_use.tcl flow/zones.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/stage_setup.tcl $(VPU_OUTLINE)
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/global_place_def.tcl flow/place_reports.tcl

$(STAMPS)/floorplan: $(FLOORPLAN_SCRIPTS)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	mkdir -p $(@D)
	touch $@

$(STAMPS)/place: $(PLACE_SCRIPTS) $(STAMPS)/floorplan
	rm -f $(RESULTS)/3_*
	mkdir -p $(@D)
	touch $@

FLOW_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(STAMPS)/floorplan

floorplan: $(FLOW_INPUTS)
	$(ORFS) floorplan

ci-flow: $(FLOW_INPUTS) $(STAMPS)/place
	$(ORFS) 3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.def $(BUILD)/placed.def

place: $(FLOW_INPUTS) $(STAMPS)/place
	$(ORFS) place
	cp $(RESULTS)/3_place.def $(BUILD)/placed.def

# Picture of the placed block
picture: $(BUILD)/vpu_placed.png

$(BUILD)/vpu_placed.png: $(RESULTS)/3_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/picture.tcl

# Landing checks
-include mk/*.mk

cts route final:
	@echo "$@: not yet part of the flow" >&2
	@exit 1

clean-flow:
	rm -rf $(WORK_HOME) $(STAMPS)
