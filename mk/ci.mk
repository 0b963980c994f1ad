# Landing checks: sign-off's quick groups on both configurations, the flow
# through global placement with its spare cells, equivalence on that netlist,
# the early constraint run, the floorplan check, the whole bench at 8
# multipliers, and the metal-only change rebuilt on a routed base

PLACED_DEF = $(BUILD)/placed.def
CI_SIGNOFF_OUT ?= build/signoff/vpu.ci
CI_BASE_OUT ?= build/signoff/vpu-base.ci
CI_EARLY_OUT ?= build/signoff/vpu.early

.PHONY: ci ci-signoff ci-signoff-base ci-early ci-floorplan ci-floorplan-self-test ci-eco

ci: ci-signoff ci-signoff-base ci-floorplan-self-test ci-flow equivalence ci-early ci-floorplan bench8 ci-eco

ci-signoff:
	signoff run signoff/vpu.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_SIGNOFF_OUT)

# The base's bench expects revision 1
ci-signoff-base:
	signoff run signoff/vpu_base.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_BASE_OUT)

ci-floorplan-self-test:
	python3 scripts/check_floorplan.py --self-test

# The flow through global placement writes the placed DEF and netlist
$(BUILD)/placed.def $(BUILD)/placed.v: ci-flow ;

ci-early: ci-flow
	signoff run signoff/vpu_base.toml --early $(PLACED_DEF) -j $(NUM_CORES) --out $(CI_EARLY_OUT)

ci-floorplan: ci-flow
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/config.mk

# The base is routed, the patch is written again and must equal the committed
# one, and the change is routed and proved against the RTL
ci-eco: ci-flow
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco eco-equivalence
