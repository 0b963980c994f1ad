# Haridwar-VPU implementation flow

NUM_CORES ?= 8

# Layouts of the one RTL, each with its floorplan plan, frozen outline and
# build folder: the 4:1 strip (vpu) and the 2:1 derivative (vpu-2to1)
LAYOUT ?= vpu
VPU_PLAN ?= flow/plan/$(LAYOUT).plan
OUTLINE_FILE ?= flow/outline$(if $(filter-out vpu,$(LAYOUT)),-$(LAYOUT)).mk
BUILD ?= build/$(if $(filter-out vpu,$(LAYOUT)),$(LAYOUT),flow)
# The 2:1 derivative, which CI and the full sign-off build beside the strip.
# Its period is given, since a period that the strip exported would win.
DERIVATIVE = vpu-2to1
DERIVATIVE_BUILD = build/$(DERIVATIVE)
DERIVATIVE_MAKE = $(MAKE) --no-print-directory LAYOUT=$(DERIVATIVE) BUILD=$(DERIVATIVE_BUILD) VPU_CLK_PERIOD=889
# A derivative's outline meets its own locked die goals at its plan's aspect
OUTLINE_GOALS = $(if $(filter-out vpu,$(LAYOUT)),--aspect $(word 2,$(shell grep '^aspect' $(VPU_PLAN))) --limits signoff/$(LAYOUT).limits.toml)
OUTLINE_CELLS_LABEL ?= $(OUTLINE_CELLS)
SYNTH_DIR = $(BUILD)/synth
WORK_HOME = $(abspath $(BUILD)/orfs)
RESULTS = $(WORK_HOME)/results/asap7/vpu/base
STAMPS = $(BUILD)/stamps

# The block is built at the RTL's own revision. The metal-only change from
# revision 1 stays for release 1.4's commit, at which its base is built from
# the same scripts at revision 1 (ECO_BASE_BUILD) and the change in ECO_BUILD;
# the current layouts do not need it, and make signoff and CI leave it out.
SYNTH_DEFINES =
# The bench is built for the RTL's revision
BENCH_DEFINES = VPU_REVISION=3
ECO_BASE_BUILD ?= build/eco-base
ECO_BASE_DEFINES = VPU_REVISION=1
ECO_BUILD ?= build/eco
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_WORK = $(ECO_BUILD)/patch

# Core clock period in ps, which every SDC reads: the strip is built for the
# 1.25 GHz grade and signed off at both grades, the derivative is built and
# signed off at the specification's 889 ps
export VPU_CLK_PERIOD ?= $(if $(filter vpu,$(LAYOUT)),800,889)

RTL_FILES = rtl/vpu_pkg.sv $(filter-out rtl/vpu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
VPU_SDC = $(firstword $(wildcard constraints/flow.sdc) $(BUILD)/provisional.sdc)
VPU_NETLIST = $(abspath $(SYNTH_DIR)/vpu.v)
VPU_OUTLINE = $(abspath $(firstword $(wildcard $(OUTLINE_FILE)) $(BUILD)/outline.mk))

# Content stamps
# A stage's stamp holds a hash of its inputs and is written again only when
# that hash changes. Make still compares dates, but only the stamp's, so a file
# that is saved or checked out again unchanged restarts nothing. The recipe
# runs on every call and takes the stage's clean-up as its argument.
STAMP_INPUTS = $(filter-out FORCE,$^)
define content_stamp
@mkdir -p $(@D)
@{ echo '$(STAMP_SETTINGS)'; cat $(STAMP_INPUTS); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else $(strip $(1)) mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk

# The platform sets its own list, so ours goes on the command line. RVT is only
# for the cells that the wrappers instantiate.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_R

# The layout runs on a fixed number of threads, whatever NUM_CORES says, since
# its results repeat exactly only at one count, and the metal-only change's
# committed patch is written from that layout
LAYOUT_CORES = 6

# The stock flow's stages must run one at a time, also under make -j
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(WORK_HOME) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES) \
  VPU_NETLIST=$(VPU_NETLIST) VPU_SDC=$(abspath $(VPU_SDC)) VPU_OUTLINE=$(VPU_OUTLINE) VPU_PLAN=$(abspath $(VPU_PLAN)) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc \
  $(foreach input,$(FLOORPLAN_SCRIPTS) $(PLACE_SCRIPTS) $(VPU_SDC),-o $(abspath $(input)))

.PHONY: synth floorplan place ci-flow cts grt route final picture clean-flow

synth: $(SYNTH_DIR)/vpu.v

$(abspath $(BUILD)/outline.mk): $(SYNTH_DIR)/vpu.v flow/outline.py
	python3 flow/outline.py $(SYNTH_DIR)/cells_flat.txt --output $@ $(OUTLINE_GOALS) \
	  --liberty $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	  --lef $(foreach m,fakeram7_64x256 fakeregfile_64x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)

# Netlist and constraints enter the flow as its synthesis results. The flow is
# told to take these two as they are, so it would not notice a new copy, and
# we remove the database made from the old one. A copy whose content has not
# changed is not made.
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/vpu.v
	mkdir -p $(@D)
	cmp -s $< $@ || { rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc; cp $< $@; }

$(RESULTS)/1_2_yosys.sdc: $(STAMPS)/constraints
	mkdir -p $(@D)
	cmp -s $(VPU_SDC) $@ || { rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc; cp $(VPU_SDC) $@; }

$(STAMPS)/constraints: STAMP_SETTINGS = $(VPU_CLK_PERIOD)
$(STAMPS)/constraints: $(VPU_SDC) $(wildcard constraints/*.sdc) FORCE
	$(call content_stamp,rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc;)

# Each layout keeps the pins of an earlier release, in a file that its plan names
PIN_FILE = flow/pin_places$(if $(filter-out vpu,$(LAYOUT)),-$(LAYOUT)).tcl

# A changed script restarts the flow at its stage. The flow's own makefile
# would also restart a stage whose hook is newer than its database, so it is
# told to take these files as old.
FLOORPLAN_SCRIPTS = flow/config.mk flow/dont_use.tcl flow/zones.tcl flow/floorplan.tcl flow/pins.tcl $(PIN_FILE) flow/scan_swap.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/stage_setup.tcl $(VPU_OUTLINE) $(VPU_PLAN)
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/spares.tcl flow/global_place_def.tcl flow/place_reports.tcl

$(STAMPS)/floorplan: STAMP_SETTINGS = $(DONT_USE_CELLS)
$(STAMPS)/floorplan: $(FLOORPLAN_SCRIPTS) FORCE
	$(call content_stamp,rm -f $(RESULTS)/2_* $(RESULTS)/3_*;)

$(STAMPS)/place: $(PLACE_SCRIPTS) $(STAMPS)/floorplan FORCE
	$(call content_stamp,rm -f $(RESULTS)/3_*;)

FLOW_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(STAMPS)/floorplan

floorplan: $(FLOW_INPUTS)
	$(ORFS) floorplan

# The landing checks run on the global placement and fail the target: gaps in
# the constraints, queries that match nothing, macro faults and supplies.
ci-flow: $(FLOW_INPUTS) $(STAMPS)/place
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=3_checks > $(BUILD)/place_checks.log 2>&1 \
	  || { grep -E "^FAIL|^Error" $(BUILD)/place_checks.log; exit 1; }
	grep -E "^FAIL|Landing checks" $(BUILD)/place_checks.log
	cp $(RESULTS)/3_3_place_gp.def $(BUILD)/placed.def
	cp $(RESULTS)/3_3_place_gp.v $(BUILD)/placed.v

place: $(FLOW_INPUTS) $(STAMPS)/place
	$(ORFS) place
	cp $(RESULTS)/3_place.def $(BUILD)/placed.def

# Picture of the placed block
picture: $(BUILD)/vpu_placed.png

$(BUILD)/vpu_placed.png: $(RESULTS)/3_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VPU_PLAN=$(abspath $(VPU_PLAN)) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/picture.tcl

# Landing checks
-include mk/*.mk

clean-flow:
	rm -rf $(WORK_HOME) $(STAMPS)
