# Landing checks: sign-off's quick groups, the bench at revision 1, the flow
# through global placement with its spare cells, equivalence on that netlist,
# the early constraint run, the floorplan check, the whole bench at 8
# multipliers, the metal-only change rebuilt on a routed base of revision 1,
# and the bad inputs of the power classes

PLACED_DEF = $(BUILD)/placed.def
CI_SIGNOFF_OUT ?= build/signoff/vpu.ci
CI_SIGNOFF_1G25_OUT ?= build/signoff/vpu-1g25.ci
CI_ECO_OUT ?= build/signoff/vpu-eco.ci
CI_EARLY_OUT ?= build/signoff/vpu.early
CI_EARLY_1G25_OUT ?= build/signoff/vpu-1g25.early

.PHONY: ci ci-signoff ci-signoff-vpu ci-signoff-1g25 bench-revision1 ci-early ci-floorplan ci-floorplan-self-test ci-eco

# The targets share no build folder, so make -j runs them side by side. The
# metal-only change comes first, since it takes longest.
ci: ci-eco ci-signoff bench-revision1 ci-floorplan-self-test power-classes-self-test path-classes-self-test ci-flow equivalence ci-early ci-floorplan bench8

ci-signoff: ci-signoff-vpu ci-signoff-1g25

ci-signoff-vpu:
	signoff run signoff/vpu.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_SIGNOFF_OUT)

ci-signoff-1g25:
	signoff run signoff/vpu-1g25.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_SIGNOFF_1G25_OUT)

# The bench at revision 1, the function of the metal-only change's base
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
# holds it to its frozen base
ci-eco:
	$(MAKE) --no-print-directory eco-change
	signoff run signoff/vpu_eco.toml --only lock,frozen -D build=$(ECO_BUILD) -D base=$(ECO_BASE_BUILD) \
	  -j $(NUM_CORES) --out $(CI_ECO_OUT)
