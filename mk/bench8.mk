# The design file's bench runs at 8 multipliers, on a copy of the package

BENCH8 = build/bench8
BENCH8_MULTIPLIERS ?= 8
BENCH8_TB_BUILD ?= $(BENCH8)/tb
BENCH8_PACKAGE = $(BENCH8)/vpu_pkg.sv
BENCH8_CASES = $(BENCH8)/cases
BENCH8_LOG = $(BENCH8)/runs.log

.PHONY: bench8

# Every run goes first, and the figures are judged after, so a failed run
# still leaves the others' results in the log.
bench8:
	@rm -rf $(BENCH8_CASES) $(BENCH8_TB_BUILD)/*.log && mkdir -p $(BENCH8) $(BENCH8_TB_BUILD)
	@sed 's/^\( *localparam int NUM_MULT *= *\)[0-9]*;/\1$(BENCH8_MULTIPLIERS);/' rtl/vpu_pkg.sv > $(BENCH8_PACKAGE)
	@grep -q "^ *localparam int NUM_MULT *= *$(BENCH8_MULTIPLIERS);" $(BENCH8_PACKAGE) \
	  || { echo "bench8: no NUM_MULT line in rtl/vpu_pkg.sv"; exit 1; }
	python3 model/make_cases.py --multipliers $(BENCH8_MULTIPLIERS) --output $(BENCH8_CASES)
	@status=0; \
	eval set -- $$(python3 -c 'import json, shlex; print(" ".join(shlex.quote(run) for run in json.load(open("design.json"))["bench"]["plusargs"]))'); \
	VPU_TB_PACKAGE=$(abspath $(BENCH8_PACKAGE)) VPU_TB_CASES=$(abspath $(BENCH8_CASES)) \
	  VPU_TB_BUILD=$(abspath $(BENCH8_TB_BUILD)) VPU_TB_DEFINES="$(BENCH_DEFINES)" SKIP_CASES=1 tb/run.sh "$$@" > $(BENCH8_LOG) 2>&1 || status=1; \
	cat $(BENCH8_LOG); \
	grep -h "^gap [34]:" $(BENCH8_TB_BUILD)/test=ops.log || { echo "bench8: no butterfly gaps in the ops run"; status=1; }; \
	workload=$(BENCH8_TB_BUILD)/test=workload.log; \
	cycles=$$(sed -n 's/^FIGURE transform_cycles \([0-9]*\)$$/\1/p' $$workload); \
	multipliers=$$(sed -n 's/^FIGURE multipliers \([0-9]*\)$$/\1/p' $$workload); \
	if [ "$$multipliers" != $(BENCH8_MULTIPLIERS) ]; then \
	  echo "bench8: the workload ran at '$$multipliers' multipliers"; status=1; \
	elif [ -z "$$cycles" ] || [ $$((cycles * multipliers)) -gt 512 ] || grep -q "^NOTE transform_cycles" $$workload; then \
	  echo "bench8: transform_cycles '$$cycles' at $$multipliers multipliers is over 512 / $$multipliers"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "bench8: FAIL"; exit 1; fi; \
	echo "bench8: every run passed, transform_cycles $$cycles at $$multipliers multipliers"
