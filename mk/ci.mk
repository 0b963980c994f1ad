# Landing checks: sign-off's quick groups, the flow through global placement,
# equivalence on that netlist, the early constraint run, the floorplan check
# and the whole bench at 8 multipliers

PLACED_DEF = $(BUILD)/placed.def
CI_SIGNOFF_OUT ?= build/signoff/vpu.ci
CI_EARLY_OUT ?= build/signoff/vpu.early

.PHONY: ci ci-signoff ci-early ci-floorplan ci-floorplan-self-test

ci: ci-signoff ci-floorplan-self-test ci-flow equivalence ci-early ci-floorplan bench8

ci-signoff:
	signoff run signoff/vpu.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_SIGNOFF_OUT)

ci-floorplan-self-test:
	python3 scripts/check_floorplan.py --self-test

# The flow through global placement writes the placed DEF and netlist
$(BUILD)/placed.def $(BUILD)/placed.v: ci-flow ;

ci-early: ci-flow
	signoff run signoff/vpu.toml --early $(PLACED_DEF) -j $(NUM_CORES) --out $(CI_EARLY_OUT)

ci-floorplan: ci-flow
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/config.mk
