# Abstract view of the block against the one of an earlier release

# The released abstract is named on the call, for example
# make handoff-lef-compare LEF_BASELINE=<release>/handoff/vpu.lef
LEF_BASELINE ?=

.PHONY: handoff-lef-compare handoff-lef-compare-self-test

# The baseline is checked before the views are brought up to date, since a
# missing one would otherwise show only after the hand-off sessions ran.
handoff-lef-compare: scripts/compare_lef.py
	@test -n "$(LEF_BASELINE)" || { echo "FAIL  lef_compare        LEF_BASELINE is not set; name the released abstract on the call"; exit 1; }
	@test -f "$(LEF_BASELINE)" || { echo "FAIL  lef_compare        no LEF at LEF_BASELINE=$(LEF_BASELINE)"; exit 1; }
	$(MAKE) --no-print-directory $(HANDOFF)/vpu.lef
	python3 scripts/compare_lef.py --baseline $(LEF_BASELINE) --new $(HANDOFF)/vpu.lef --output $(HANDOFF)/compare_lef.txt

handoff-lef-compare-self-test:
	python3 scripts/compare_lef.py --self-test
