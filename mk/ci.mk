# Landing checks: sign-off's quick groups, the flow through global placement,
# equivalence on that netlist, the early constraint run and the floorplan check

PLACED_DEF ?= build/flow/placed.def
CI_SIGNOFF_OUT ?= build/signoff/vpu.ci

.PHONY: ci ci-signoff ci-early ci-floorplan ci-floorplan-self-test

ci: ci-signoff ci-floorplan-self-test ci-flow equivalence ci-early ci-floorplan

ci-signoff:
	signoff run signoff/vpu.toml --only lock,design,bench --out $(CI_SIGNOFF_OUT)

ci-floorplan-self-test:
	python3 scripts/check_floorplan.py --self-test

ci-early: ci-flow
	signoff run signoff/vpu.toml --early $(PLACED_DEF)

ci-floorplan: ci-flow
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/config.mk
