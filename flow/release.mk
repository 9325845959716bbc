# Release checks of the final database

RELEASED_COMMIT := 208dee3
RELEASED = build/released
TIMING = $(FLOW_BUILD)/timing
TIMING_FILES = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(TIMING)/$(mode)_$(corner).tsv))
DERATED = $(FLOW_BUILD)/views_derated
IR_WORST_BUILD ?= build/ir_offsets_worst
IR_WORST_TABLE ?= runs/ir_offsets_worst

.PHONY: released-floorplan flow-timing flow-liberty-derate flow-ir-worst project-checks check-bist-leg check-bist-leg-bad \
	lef-compare-bad

# Release 1.2's floorplan and grid, built from its own commit by its own
# scripts, which is the start of the [frozen] check: the new layout keeps
# its ports, pins, pin order and outline, so that it drops into the same site
released-floorplan: $(RELEASED)/flow/3_pdn.odb

$(RELEASED)/flow/3_pdn.odb:
	rm -rf $(RELEASED)
	mkdir -p $(RELEASED)/tree
	git archive $(RELEASED_COMMIT) | tar -x -C $(RELEASED)/tree
	$(MAKE) -C $(RELEASED)/tree --no-print-directory flow-pdn FLOW_BUILD=$(abspath $(RELEASED))/flow \
	  DESIGN_JSON=design.json > $(RELEASED)/build.log 2>&1 || { tail -n 20 $(RELEASED)/build.log; exit 1; }
	@tail -n 2 $(RELEASED)/build.log

# Worst slacks, the worst endpoints, and the paths into the BIST fail flags.
# The table fails when a lane register other than the SRAM macros and the
# flags reaches a flag's D pin, because the compare takes no functional data.
$(TIMING)/timing.hash: $(addprefix $(VIEWS)/mahogany_tgp_,SS.spef TT.spef FF.spef) FORCE
	@mkdir -p $(TIMING)
	$(call hash_inputs,$(VIEWS)/views.hash eco/timing.tcl constraints/func.sdc constraints/shift.sdc)

$(TIMING_FILES) &: $(TIMING)/timing.hash
	for mode in func shift; do for corner in SS TT FF; do \
	  ECO_BUILD=$(FLOW_BUILD) MODE=$$mode CORNER=$$corner $(REPORT_OPENROAD) -log $(TIMING)/$${mode}_$$corner.log \
	    eco/timing.tcl || exit 1; \
	done; done

flow-timing: $(TIMING_FILES)
	python3 scripts/eco_timing_table.py timing $(TIMING) --out $(TIMING)/eco_timing.txt

# Slow and fast timing models written with the OCV derates in force, against
# the routed block timed flat with and without the derates
flow-liberty-derate: $(DERATED)/comparison.txt

$(DERATED)/mahogany_tgp_SS.lib $(DERATED)/mahogany_tgp_FF.lib &: $(VIEWS)/mahogany_tgp_FF.lib eco/timing.tcl
	@mkdir -p $(DERATED)
	for corner in SS FF; do \
	  ECO_BUILD=$(FLOW_BUILD) TIMING_STEP=liberty CORNER=$$corner $(REPORT_OPENROAD) -log $(DERATED)/liberty_$$corner.log \
	    eco/timing.tcl || exit 1; \
	done

$(DERATED)/comparison.txt: $(DERATED)/mahogany_tgp_SS.lib $(DERATED)/mahogany_tgp_FF.lib scripts/port_timing.tcl \
	  scripts/liberty_ports.py scripts/eco_timing_table.py
	for corner in SS FF; do \
	  CORNER=$$corner ODB=$(FLOW_BUILD)/final.odb VIEWS=$(VIEWS) OUT=$(DERATED)/port_timing_$$corner.tsv \
	    $(REPORT_OPENROAD) -log $(DERATED)/port_timing_$$corner.log scripts/port_timing.tcl || exit 1; \
	  CORNER=$$corner ODB=$(FLOW_BUILD)/final.odb VIEWS=$(VIEWS) OUT=$(DERATED)/port_timing_nominal_$$corner.tsv \
	    DERATES=0 $(REPORT_OPENROAD) -log $(DERATED)/port_timing_nominal_$$corner.log scripts/port_timing.tcl || exit 1; \
	done
	python3 scripts/liberty_ports.py --views $(DERATED) --routed '$(DERATED)/port_timing_{corner}.tsv' \
	  --corners SS FF > $(DERATED)/liberty_ports_ocv.txt
	python3 scripts/liberty_ports.py --views $(DERATED) --routed '$(DERATED)/port_timing_nominal_{corner}.tsv' \
	  --corners SS FF > $(DERATED)/liberty_ports_nominal.txt
	python3 scripts/eco_timing_table.py liberty $(DERATED) --views $(VIEWS) --out $@

# Drop at the worst offset of each rail in the whole study. The sign-off
# offset is judged by the sign-off run itself. The target fails when a run
# does not finish, when its report has no ir figures, or when
# check_ir_scaled.py fails.
flow-ir-worst: $(FLOW_BUILD)/final.odb
	$(PYTHON) scripts/ir_offsets.py --config $(CONFIG) --final $(FLOW_BUILD)/final.odb \
	  --worst-of runs/ir_offsets/table.csv --build $(IR_WORST_BUILD) --jobs 2 \
	  --signoff-jobs $(IR_SIGNOFF_JOBS) --table $(IR_WORST_TABLE)

# The faults on the write-port select's BIST leg, which the compare on the
# test word must catch, and their bad twins, which it must miss
check-bist-leg:
	$(PYTHON) scripts/check_bist_fault.py --jobs $(BIST_JOBS) $(RTL_SIM_FLAGS) \
	  --cases tests/cases/check_bist_fault_leg_cases.txt --build build/checks/bist_leg

check-bist-leg-bad:
	@$(call expect_failure,$(PYTHON) scripts/check_bist_fault.py --jobs $(BIST_JOBS) $(RTL_SIM_FLAGS) \
	  --cases tests/cases/check_bist_fault_leg_bad_cases.txt --build build/checks/bist_leg_bad,1)

# Every project check on the final database, the simulations beside the rest
PROJECT_CHECK_TARGETS = check-scan check-slvt check-floorplan-final check-lef-pins flow-ir-worst flow-reports \
	flow-timing flow-liberty-derate
SIMULATION_TARGETS = check-xprop check-xprop-netlist check-bist-fault check-bist-leg check-bist-fault-netlist
project-checks:
	@mkdir -p build/checks
	@{ failed=""; for target in $(SIMULATION_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "simulations: FAIL:$$failed"; exit 1; fi; \
	  echo "simulations: PASS"; } > build/checks/simulations.log 2>&1 & simulations=$$!; \
	failed=""; \
	for target in $(PROJECT_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	wait $$simulations || failed="$$failed simulations"; \
	tail -n 3 build/checks/simulations.log; \
	if [ -n "$$failed" ]; then echo "project-checks: FAIL:$$failed"; exit 1; fi; \
	echo "project-checks: PASS"

# The LEF comparison must fail on changed pins and on a LEF that is missing
lef-compare-bad:
	@$(call expect_failure,python3 scripts/compare_lef_pins.py tests/cases/compare_lef_pins_base.lef \
	  tests/cases/compare_lef_pins_changed.lef,1)
	@$(call expect_failure,python3 scripts/compare_lef_pins.py tests/cases/compare_lef_pins_base.lef \
	  tests/cases/no_such.lef,2)
