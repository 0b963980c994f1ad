# The project's own checks of what sign-off does not measure, on the final layout

CHECK_DEF ?= $(BUILD)/final.def
CHECK_SPEF ?= $(RESULTS)/6_final.spef
CHECK_LOGS ?= $(WORK_HOME)/logs/asap7/vpu/base
CHECKS_BUILD ?= $(BUILD)/checks

include tools/checks.mk

CHECK_TARGETS = check-clock-tree check-hold-buffers check-slvt check-scan-chains check-utilization \
  check-scan-shift check-reset-x

.PHONY: checks checks-self-test check-reset-x-self-test $(CHECK_TARGETS)

# Every check runs, and the call fails at the end if any missed
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks missed:$$failed"; exit 1; fi; \
	echo "checks passed"

check-clock-tree:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/check_clock_tree.py --def $(CHECK_DEF) --spef $(CHECK_SPEF) --keep $(CHECKS_BUILD)/clock_arrivals.tsv

check-hold-buffers:
	python3 scripts/check_hold_buffers.py --def $(CHECK_DEF) --logs $(CHECK_LOGS)

check-slvt:
	python3 scripts/check_slvt.py --def $(CHECK_DEF)

check-scan-chains:
	python3 scripts/check_scan_chains.py --def $(CHECK_DEF) --plan $(VPU_PLAN)

check-utilization: $(CHECKS_BUILD)/floorplan.def
	python3 scripts/check_utilization.py --def $<

check-scan-shift:
	python3 scripts/scan_shift.py --def $(CHECK_DEF) --plan $(VPU_PLAN) --work $(CHECKS_BUILD)/scan_shift

# Reset of the RTL in four states
RESET_X_FILES = $(TB_MODEL_FILES) tests/reset_x_tb.sv
TB_MODEL_FILES = $(wildcard tb/models/*.v)

check-reset-x:
	@mkdir -p $(CHECKS_BUILD)/reset_x
	@printf '%s\n' $(RTL_FILES) $(RESET_X_FILES) > $(CHECKS_BUILD)/reset_x/files.f
	@$(call four_state_sim,$(CHECKS_BUILD)/reset_x/files.f,reset_x_tb,$(CHECKS_BUILD)/reset_x/sim.log); \
	status=$$?; \
	grep -h "reset_x: " $(CHECKS_BUILD)/reset_x/sim.log | head -5; \
	if [ $$status -eq 0 ] && grep -q "reset_x: PASS" $(CHECKS_BUILD)/reset_x/sim.log; then \
	  echo "PASS  reset_x            no control output unknown after both resets"; \
	else \
	  echo "FAIL  reset_x            see $(CHECKS_BUILD)/reset_x/sim.log"; exit 1; \
	fi

# Bad inputs
# Each must make its check fail. The reset case is a patch that the simulator
# runs on a copy of the RTL.
checks-self-test: check-reset-x-self-test
	CHECKS_BUILD=$(CHECKS_BUILD) python3 scripts/check_common.py

RESET_X_BAD = $(CHECKS_BUILD)/reset_x_bad

check-reset-x-self-test:
	@rm -rf $(RESET_X_BAD) && mkdir -p $(RESET_X_BAD)
	@cp -r rtl $(RESET_X_BAD)/rtl
	@patch --quiet -d $(RESET_X_BAD) -p1 < tests/cases/checks/reset_x_unreset_irq.patch
	@printf '%s\n' $(addprefix $(RESET_X_BAD)/,$(RTL_FILES)) $(RESET_X_FILES) > $(RESET_X_BAD)/files.f
	@if $(call four_state_sim,$(RESET_X_BAD)/files.f,reset_x_tb,$(RESET_X_BAD)/sim.log) \
	  || ! grep -q "reset_x: unknown AHB output" $(RESET_X_BAD)/sim.log; then \
	  echo "FAIL  reset_x_unreset_irq.patch: the reset check passed an unreset irq flop"; exit 1; \
	fi
	@grep -h "reset_x: " $(RESET_X_BAD)/sim.log | tail -1
	@echo "PASS  reset_x_unreset_irq.patch: reset_x failed as it should"
