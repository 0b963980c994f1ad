# gatesyn synthesizes and laypnr runs the layout steps

LAYOUT_EXE ?= $(shell command -v laypnr)

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIB_GROUPS = INVBUF AO OA SIMPLE
SYNTH_LIBS = \
  $(foreach g,$(SYNTH_LIB_GROUPS),$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(g)_LVT_SS_nldm_2*.lib.gz)) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach g,$(SYNTH_LIB_GROUPS),$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(g)_SLVT_SS_nldm_2*.lib.gz)) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach g,$(SYNTH_LIB_GROUPS),$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(g)_RVT_SS_nldm_2*.lib.gz)) \
  $(foreach m,fakeram7_64x256 fakeregfile_64x64 fakeram_256x64,$(ASAP7_LIB_DIR)/$(m).lib)

# DFFHQx4 has no scan twin. RVT serves only the cells that the wrappers and the
# constraints name, and the spare cells, which the equivalence check reads.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R
SYNTH_UNITS = ahb_if cdc thread_ctl fetch issue regfile sad butterfly lsu

# Synthesis reruns when the sources, constraints, script or settings change
# in content. gatesyn gives the same netlist at any thread count, so that
# count is left out of the stamp.
$(STAMPS)/synth: STAMP_SETTINGS = $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_UNITS) $(SYNTH_DEFINES) $(VPU_CLK_PERIOD)
$(STAMPS)/synth: tools/synth.tcl $(RTL_FILES) $(VPU_SDC) $(wildcard $(dir $(VPU_SDC))*.sdc) FORCE
	$(call content_stamp,)

# Arguments: output folder, defines
synthesize = mkdir -p $(1) && \
	SYNTH_OUT=$(abspath $(1)) NUM_CORES=$(NUM_CORES) SYNTH_TOP=vpu \
	SYNTH_SDC=$(abspath $(VPU_SDC)) SYNTH_SDC_DIRS=/opt/signoff CONSTRAINTS_DIR=$(abspath $(dir $(VPU_SDC))) SYNTH_SOURCES="$(abspath $(RTL_FILES))" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_UNITS="$(SYNTH_UNITS)" SYNTH_DEFINES="$(2)" \
	  gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)

$(SYNTH_DIR)/vpu.v: $(STAMPS)/synth
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_DEFINES))
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# The release's function, for the metal-only change
$(STAMPS)/eco_synth: STAMP_SETTINGS = $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_UNITS) $(VPU_CLK_PERIOD)
$(STAMPS)/eco_synth: tools/synth.tcl $(RTL_FILES) $(VPU_SDC) $(wildcard $(dir $(VPU_SDC))*.sdc) FORCE
	$(call content_stamp,)

$(ECO_SYNTH_DIR)/vpu.v: $(STAMPS)/eco_synth
	$(call synthesize,$(ECO_SYNTH_DIR),)
	grep -E "FLOW-040|PROOF-001" $(ECO_SYNTH_DIR)/synth.log

# Equivalence of the global placement's netlist with the RTL
# eqcheck follows the stages of the synthesis run that made the netlist. The
# scan chains are stitched in the flow, so scan_en is held at 0 and scan_out
# is left out of both designs. Any exit but 0, a budget that ran out
# included, fails.
EQUIVALENCE_DIR = $(BUILD)/equivalence
EQUIVALENCE_BUDGET ?= 900

.PHONY: equivalence
equivalence: $(BUILD)/placed.v $(SYNTH_DIR)/vpu.v
	python3 tools/equivalence.py --top vpu --netlist $(BUILD)/placed.v --stages $(SYNTH_DIR)/stages \
	  --work $(EQUIVALENCE_DIR) --libs $(SYNTH_LIBS) --sources $(RTL_FILES) --defines $(SYNTH_DEFINES) --clocks clk hclk \
	  --constants scan_en=0 --remove-ports scan_out --budget $(EQUIVALENCE_BUDGET) --threads $(NUM_CORES)

# Tools that the flow needs beyond the open ones
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done

# Changed logic of the metal-only change, onto the base layout's spare cells
# only: the Liberty file holds their masters alone.
$(ECO_WORK)/mapped.v: $(ECO_WORK)/patch_difference.v $(ECO_WORK)/spares.lib
	gatesyn --top eco_patch --lib $(ECO_WORK)/spares.lib --threads $(NUM_CORES) -o $@ $< > $(ECO_WORK)/map.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/map.log; exit 1; }
	grep -E "FLOW-040" $(ECO_WORK)/map.log

# Equivalence of the changed layout's netlist with the RTL at its revision.
# The netlist keeps the base synthesis's registers and names, whose stages
# guide the check.
.PHONY: eco-equivalence
eco-equivalence: $(ECO_BUILD)/final.v $(ECO_SYNTH_DIR)/vpu.v
	python3 tools/equivalence.py --top vpu --netlist $(ECO_BUILD)/final.v --stages $(ECO_SYNTH_DIR)/stages \
	  --work $(ECO_BUILD)/equivalence --libs $(SYNTH_LIBS) --sources $(RTL_FILES) --clocks clk hclk \
	  --constants scan_en=0 --remove-ports scan_out --budget $(EQUIVALENCE_BUDGET) --threads $(NUM_CORES)
