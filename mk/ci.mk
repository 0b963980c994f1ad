# Landing checks: sign-off's quick groups, the flow through global placement
# with its spare cells, equivalence on that netlist, the early constraint run,
# the floorplan check, the whole bench at 8 multipliers, the derivative's
# flow, and the bad inputs of the own checks

PLACED_DEF = $(BUILD)/placed.def
CI_SIGNOFF_OUT ?= build/signoff/vpu.ci
CI_SIGNOFF_1G25_OUT ?= build/signoff/vpu-1g25.ci
CI_EARLY_OUT ?= build/signoff/vpu.early
CI_EARLY_1G25_OUT ?= build/signoff/vpu-1g25.early

.PHONY: ci ci-signoff ci-signoff-vpu ci-signoff-1g25 ci-early ci-floorplan ci-floorplan-self-test

# The targets share no build folder, so make -j runs them side by side. The
# derivative comes first, since it takes longest.
ci: ci-2to1 ci-signoff ci-floorplan-self-test power-classes-self-test path-classes-self-test ci-flow \
  equivalence ci-early ci-floorplan outline-self-test bench8

ci-signoff: ci-signoff-vpu ci-signoff-1g25

ci-signoff-vpu:
	signoff run signoff/vpu.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_SIGNOFF_OUT)

ci-signoff-1g25:
	signoff run signoff/vpu-1g25.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_SIGNOFF_1G25_OUT)

# The bench at revision 1, the function of the metal-only change's base; it
# runs with that change, at release 1.4's commit only (README)
.PHONY: bench-revision1
bench-revision1:
	VPU_TB_DEFINES="$(ECO_BASE_DEFINES)" VPU_TB_BUILD=$(abspath $(BUILD))/bench-revision1 SKIP_CASES=1 bash tb/run.sh

ci-floorplan-self-test:
	python3 scripts/check_floorplan.py --self-test

# The flow through global placement writes the placed DEF and netlist
$(BUILD)/placed.def $(BUILD)/placed.v: ci-flow ;

ci-early: ci-flow
	signoff run signoff/vpu.toml --early $(PLACED_DEF) -j $(NUM_CORES) --out $(CI_EARLY_OUT)
	signoff run signoff/vpu-1g25.toml --early $(PLACED_DEF) -j $(NUM_CORES) --out $(CI_EARLY_1G25_OUT)

ci-floorplan: ci-flow
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/config.mk --plan $(VPU_PLAN)

# The change's base is routed, the patch is written again and must equal the
# committed one, the change is routed and proved against the RTL, and sign-off
# holds it to its frozen base. At release 1.4's commit only (README).
CI_ECO_OUT ?= build/signoff/vpu-eco.ci

.PHONY: ci-eco
ci-eco:
	$(MAKE) --no-print-directory eco-change
	signoff run signoff/vpu_eco.toml --only lock,frozen -D build=$(ECO_BUILD) -D base=$(ECO_BASE_BUILD) \
	  -j $(NUM_CORES) --out $(CI_ECO_OUT)

# The 2:1 derivative: its lock, its flow through global placement with the
# strip's landing checks and equivalence, and the early run on its placed
# DEF. Its design, bench, coverage and mutant groups would repeat the strip's,
# since both layouts take the same RTL and bench, so they run once, above.
CI_2TO1_OUT ?= build/signoff/vpu-2to1.ci
CI_EARLY_2TO1_OUT ?= build/signoff/vpu-2to1.early

.PHONY: ci-2to1 outline-self-test plan-self-test
ci-2to1:
	signoff run signoff/vpu-2to1.toml --only lock -j $(NUM_CORES) --out $(CI_2TO1_OUT)
	$(DERIVATIVE_MAKE) ci-flow equivalence ci-floorplan
	$(MAKE) --no-print-directory plan-self-test
	signoff run signoff/vpu-2to1.toml --early $(DERIVATIVE_BUILD)/placed.def -j $(NUM_CORES) --out $(CI_EARLY_2TO1_OUT)

# The derivative's committed outline is the one that the outline script gives
# on the cell table of release 1.3's and 1.4's synthesis, from which it was
# frozen, and each bad goal makes it fail
OUTLINE_2TO1 = $(BUILD)/outline-self-test
OUTLINE_2TO1_CELLS = tests/cases/outline/release-1.4-cells.txt
outline-self-test:
	mkdir -p $(OUTLINE_2TO1)
	$(DERIVATIVE_MAKE) BUILD=$(OUTLINE_2TO1) OUTLINE_CELLS=$(OUTLINE_2TO1_CELLS) \
	  OUTLINE_FILE=$(OUTLINE_2TO1)/outline.mk outline-freeze > $(OUTLINE_2TO1)/freeze.log
	grep -v '^# Generated' $(OUTLINE_2TO1)/outline.mk > $(OUTLINE_2TO1)/computed.txt
	grep -v '^# Generated' flow/outline-$(DERIVATIVE).mk > $(OUTLINE_2TO1)/committed.txt
	diff $(OUTLINE_2TO1)/computed.txt $(OUTLINE_2TO1)/committed.txt
	@echo "PASS  the derivative's outline is the one computed from its frozen cell table"
	@for bad in tests/cases/outline/*.limits.toml; do \
	  if python3 flow/outline.py $(OUTLINE_2TO1_CELLS) --output $(OUTLINE_2TO1)/bad.mk --aspect 2.0 --limits $$bad \
	    --liberty $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	    --lef $(foreach m,fakeram7_64x256 fakeregfile_64x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef) \
	    > $(OUTLINE_2TO1)/bad.log 2>&1; then echo "FAIL  $$bad: the outline script passed"; exit 1; fi; \
	  echo "PASS  $$bad: $$(tail -1 $(OUTLINE_2TO1)/bad.log)"; \
	done

# A plan whose bank pin channels would keep rows of taps stops the floorplan
# script, on a copy of the derivative's synthesis
PLAN_BAD = build/plan-self-test
plan-self-test:
	rm -rf $(PLAN_BAD) && mkdir -p $(PLAN_BAD)/stamps
	cp -a $(DERIVATIVE_BUILD)/synth $(PLAN_BAD)/synth
	cp -a $(DERIVATIVE_BUILD)/stamps/synth $(PLAN_BAD)/stamps/synth
	if $(DERIVATIVE_MAKE) BUILD=$(PLAN_BAD) VPU_PLAN=tests/cases/plan/wide_bank_channels.plan floorplan > $(PLAN_BAD)/floorplan.log 2>&1; then \
	  echo "FAIL  wide_bank_channels.plan: the floorplan passed"; exit 1; fi
	grep -q "FLW-0904" $(PLAN_BAD)/floorplan.log
	@echo "PASS  wide_bank_channels.plan: $$(grep -m1 -o 'Bank pin channels of .*' $(PLAN_BAD)/floorplan.log)"
