# Metal-only change from revision 1 to the RTL's revision
#
# The change's base is a layout of revision 1 with its spare cells, built by
# the block's own scripts (ECO_BASE_BUILD). The change is found by cones
# between the base netlist and a synthesis of the RTL, synthesized onto the
# spares' masters, placed on the nearest free spares, written as the committed
# patch eco/patch.tcl, and routed on the base database as a layout of its own
# (ECO_BUILD). The targets below read the base of the current BUILD, so
# eco-change and eco-patch-refresh call them with the change's base.

ECO_RESULTS = $(WORK_HOME)/results/asap7/vpu/eco
ECO_PATCH = eco/patch.tcl
ECO_LIBERTY = $(foreach group,INVBUF AO OA SIMPLE,$(foreach vt,LVT SLVT RVT, \
    $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
  $(foreach vt,LVT SLVT RVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach m,fakeram7_64x256 fakeregfile_64x64 fakeram_256x64,$(ASAP7_LIB_DIR)/$(m).lib)

.PHONY: eco-patch eco-patch-update eco-route eco-final eco

# Changed logic
$(ECO_WORK)/patch_difference.v $(ECO_WORK)/patch_ports.json: $(ECO_SYNTH_DIR)/vpu.v $(RESULTS)/6_final.v \
    $(RESULTS)/6_final.def scripts/eco_cone.py scripts/netlist_logic.py
	mkdir -p $(ECO_WORK)
	python3 scripts/eco_cone.py --base $(RESULTS)/6_final.v --base-def $(RESULTS)/6_final.def \
	  --new $(ECO_SYNTH_DIR)/vpu.v --liberty $(ECO_LIBERTY) --held scan_en=0 --ignore 'scan_out*' \
	  --jobs $(NUM_CORES) --work $(ECO_WORK) > $(ECO_WORK)/cone.log 2>&1 || { tail -20 $(ECO_WORK)/cone.log; exit 1; }
	grep -vE "vectors differ$$" $(ECO_WORK)/cone.log

$(ECO_WORK)/spares.lib: $(RESULTS)/6_final.def scripts/eco_spares.py
	mkdir -p $(ECO_WORK)
	python3 scripts/eco_spares.py liberty --def $< --liberty $(ECO_LIBERTY) --output $@

# Patch
# The committed patch is the one applied. A patch written again that differs
# from it fails the target, since the base layout or the RTL has moved;
# eco-patch-update then takes the new one in.
$(ECO_WORK)/patch.tcl: $(ECO_WORK)/mapped.v $(ECO_WORK)/patch_ports.json $(RESULTS)/6_final.v scripts/eco_spares.py
	python3 scripts/eco_spares.py assign --def $(RESULTS)/6_final.def --base $(RESULTS)/6_final.v \
	  --mapped $(ECO_WORK)/mapped.v --mapped-label "the changed logic synthesized onto the spares' masters" \
	  --ports $(ECO_WORK)/patch_ports.json --liberty $(ECO_LIBERTY) --output $@

eco-patch: $(ECO_WORK)/patch.tcl
	@if cmp -s $< $(ECO_PATCH); then echo "PASS  eco-patch        $(ECO_PATCH) is the patch written from this base and RTL"; \
	else diff $(ECO_PATCH) $< | head -20; echo "FAIL  eco-patch        $(ECO_PATCH) differs from the patch written now"; exit 1; fi

eco-patch-update: $(ECO_WORK)/patch.tcl
	mkdir -p $(dir $(ECO_PATCH))
	cp $< $(ECO_PATCH)

# Routed change
# The session reads the base's final database, applies the committed patch,
# routes the nets that it touched and writes the fill stage's database of
# its own variant, from which the flow's final report and GDS follow.
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_1_fill.sdc $(ECO_PATCH) flow/eco.tcl
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	ECO_BASE_ODB=$(RESULTS)/6_final.odb ECO_PATCH_FILE=$(abspath $(ECO_PATCH)) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco > $(ECO_BUILD)/eco_route.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco_route.log; exit 1; }
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	grep -E "^ECO " $(ECO_BUILD)/eco_route.log

eco-route: $(ECO_RESULTS)/6_1_fill.odb

eco-final: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report > $(ECO_BUILD)/eco_final.log 2>&1 || { tail -20 $(ECO_BUILD)/eco_final.log; exit 1; }
	$(ECO_ORFS) do-gds >> $(ECO_BUILD)/eco_final.log 2>&1 || { tail -20 $(ECO_BUILD)/eco_final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v

eco: eco-patch eco-final

# The change on its own base
ECO_BASE_MAKE = $(MAKE) --no-print-directory -j 1 BUILD=$(ECO_BASE_BUILD) SYNTH_DEFINES=$(ECO_BASE_DEFINES)

.PHONY: eco-change eco-patch-refresh
eco-change:
	$(ECO_BASE_MAKE) final
	$(ECO_BASE_MAKE) eco eco-equivalence

eco-patch-refresh:
	$(ECO_BASE_MAKE) final
	$(ECO_BASE_MAKE) eco-patch-update
