# Project check scripts

PYTHON ?= python3
FINAL_V ?= build/flow/final.odb
FINAL_ODB ?= build/flow/final.odb
SCAN_V ?= $(FINAL_V)
SIGNOFF_REPORT ?= build/signoff/mahogany_tgp/report.json
CHECK_BUILD ?= build/checks

# --via-yosys flattens the RTL first, for constructs that iverilog cannot read
RTL_SIM_FLAGS ?=

CHECKS = check-xprop check-xprop-netlist check-bist-fault check-bist-fault-netlist check-scan check-slvt check-ir-scaled \
	check-floorplan-final check-lef-pins
BAD_CHECKS = check-xprop-bad check-bist-fault-bad check-scan-bad check-slvt-bad check-ir-scaled-bad check-lef-pins-bad

.PHONY: checks checks-bad $(CHECKS) $(BAD_CHECKS)

# Run every check, and report all failures before stopping.
checks:
	@failed=""; \
	for target in $(CHECKS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS"

check-xprop:
	$(PYTHON) scripts/check_xprop.py $(RTL_SIM_FLAGS)

check-xprop-netlist:
	$(PYTHON) scripts/check_xprop.py --netlist $(FINAL_V)

# Raise the job count where cores are free, because a netlist case takes minutes.
BIST_JOBS ?= 4

check-bist-fault:
	$(PYTHON) scripts/check_bist_fault.py --jobs $(BIST_JOBS) $(RTL_SIM_FLAGS)

check-bist-fault-netlist:
	$(PYTHON) scripts/check_bist_fault.py --jobs $(BIST_JOBS) --netlist $(FINAL_V) --build build/checks/bist_netlist

check-scan:
	$(PYTHON) scripts/check_scan.py $(SCAN_V) --build $(CHECK_BUILD)/scan

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(FINAL_ODB) --build $(CHECK_BUILD)/slvt

check-ir-scaled:
	$(PYTHON) scripts/check_ir_scaled.py $(SIGNOFF_REPORT)

# Every M9 strap is a supply pin of the hand-off LEF, open from above
check-lef-pins: build/flow/views/mahogany_tgp.lef
	$(PYTHON) scripts/check_lef_pins.py $<

# Floorplan and scan targets on the final database: outline, utilization,
# keep-outs, pin sides, macro orientation, chains and routing layers
check-floorplan-final:
	@mkdir -p $(CHECK_BUILD)
	CHECK_ODB=$(FINAL_ODB) $(OPENROAD) -log $(CHECK_BUILD)/floorplan_final.log scripts/check_floorplan.tcl

# Each check must fail on its bad input with the expected exit code: 1 for a failed
# judgement, 2 where the input leaves nothing to judge.
expect_failure = $(1); code=$$?; \
	if [ $$code -eq $(2) ]; then echo "$@: failed on its bad input, as it must"; \
	else echo "$@: exit code $$code on a bad input, not $(2)"; exit 1; fi

checks-bad: $(BAD_CHECKS)

check-xprop-bad:
	@$(call expect_failure,$(PYTHON) scripts/check_xprop.py $(RTL_SIM_FLAGS) --case tests/cases/check_xprop_no_reset.sv --build build/checks/xprop_bad,1)

check-bist-fault-bad:
	@$(call expect_failure,$(PYTHON) scripts/check_bist_fault.py $(RTL_SIM_FLAGS) --cases tests/cases/check_bist_fault_bad_cases.txt --build build/checks/bist_bad,1)

check-scan-bad:
	@$(call expect_failure,$(PYTHON) scripts/check_scan.py $(SCAN_V) --break-chain --build build/checks/scan_bad,1)

check-slvt-bad:
	@$(call expect_failure,$(PYTHON) scripts/check_slvt.py tests/cases/check_slvt_heavy.def --build build/checks/slvt_bad,1)

check-lef-pins-bad:
	@$(call expect_failure,$(PYTHON) scripts/check_lef_pins.py tests/cases/check_lef_pins_buried.lef,1)
	@$(call expect_failure,$(PYTHON) scripts/check_lef_pins.py tests/cases/no_such.lef,2)

check-ir-scaled-bad:
	@$(call expect_failure,$(PYTHON) scripts/check_ir_scaled.py tests/cases/check_ir_scaled_over.json,1)
	@$(call expect_failure,$(PYTHON) scripts/check_ir_scaled.py tests/cases/check_ir_scaled_missing.json,2)
