# Mahogany-TGP build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# --record on the command line renews runs/signoff.csv from this run, whose
# record check is then not applicable; commit the file after such a run
SIGNOFF_RECORD ?=
CONFIG := signoff/mahogany_tgp.toml
ECO_CONFIG := signoff/mahogany_tgp_eco.toml

.PHONY: all ci function eco-function eco-check-bist-leg signoff eco-project-checks check-frozen check-frozen-bad clean picture \
	check-release-1-2 check-release-1-3

# Hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) of release 1.2's
# ECO'd database and of the 1.0 GHz grade, the checks of their LEFs, the
# timing reports and tables of both modes at every corner, and the timing
# views with the block's OCV with their check, the chip-level trial and the
# loop table
all: eco-views eco-gds eco-check-lef-pins eco-lef-compare eco-reports eco-timing eco-liberty-derate \
	grade-views grade-gds grade-check-lef-pins grade-lef-compare grade-reports grade-timing grade-liberty-derate \
	eco-ocv-views grade-ocv-views views-check views-check-bad views-trial views-loops

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include model/model.mk
include formal/model.mk
include scripts/ir_offsets.mk
include eco/rtl.mk
include eco/eco.mk
include eco/views.mk
include eco/ir.mk
include grade/grade.mk
include views/views.mk

# RTL, bench and mutants, then the flow through global placement with both
# grades' constraints
ci: model-test function formal-mutants formal-mutants-bad ci-flow ci-grade-sdc check-slvt-bad check-floorplan-bad check-xprop check-bist-fault \
	check-lef-pins-bad eco-function eco-check-bist-leg eco-check-bist-leg-old eco-check-bist-leg-bad eco-lef-compare-bad \
	views-check-case views-check-case-bad

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_JOBS)

# The patched RTL's bench
eco-function: $(ECO_BUILD)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only design,bench --out build/signoff/eco_function -j $(SIGNOFF_JOBS)

# The faults on the select's BIST leg alone, in the patched wrappers
eco-check-bist-leg: $(ECO_BUILD)/design.json
	$(PYTHON) scripts/check_bist_fault.py --jobs $(BIST_JOBS) $(RTL_SIM_FLAGS) --design $(ECO_BUILD)/design.json \
	  --cases tests/cases/check_bist_fault_leg_cases.txt --build build/checks/eco_bist_leg

# The whole sign-off from a clean checkout: release 1.1's frozen design to
# GDS, checked against flow run 14, then the ECO, its views, the command on
# the ECO'd database and the project's own checks side by side. The checks
# run even when the command fails, and the target fails when either does.
signoff: check-frozen eco-synth eco-gds check-release-1-2 eco-views
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > build/signoff_eco.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory eco-project-checks BIST_JOBS=6 || status=1; \
	wait $$signoff_pid || status=1; \
	tail -n 5 build/signoff_eco.log; \
	$(MAKE) --no-print-directory check-ir-scaled SIGNOFF_REPORT=build/signoff/mahogany_tgp_eco/report.json || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: sign-off command and project checks passed"

# Project checks on the ECO'd database and the patched RTL, but for the drop
# at the sign-off offset, which reads the command's report. The simulations
# run beside the OpenROAD and sign-off sessions.
ECO_CHECK_TARGETS = "check-scan SCAN_V=$(ECO_BUILD)/final.odb" "check-slvt FINAL_ODB=$(ECO_BUILD)/final.odb" \
	"check-floorplan-final FINAL_ODB=$(ECO_BUILD)/final.odb" eco-check-lef-pins eco-lef-compare eco-ir-offsets \
	eco-reports eco-timing eco-liberty-derate check-frozen-bad
eco-project-checks:
	@mkdir -p build/checks
	@$(MAKE) --no-print-directory eco-checks > build/checks/eco_checks.log 2>&1 & simulations=$$!; \
	failed=""; \
	for target in $(ECO_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $${target%% *}"; \
	done; \
	wait $$simulations || failed="$$failed eco-checks"; \
	tail -n 3 build/checks/eco_checks.log; \
	if [ -n "$$failed" ]; then echo "eco-project-checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco-project-checks: PASS"

# Every M9 strap of the ECO's LEF is a supply pin, open from above
eco-check-lef-pins: $(ECO_VIEWS)/mahogany_tgp.lef
	$(PYTHON) scripts/check_lef_pins.py $<

# The rebuilt frozen design equals flow run 14, release 1.1's final database:
# instances and places, connections, and every wire opcode by opcode
check-frozen: $(FLOW_BUILD)/final.gds
	openroad -python -no_init -exit scripts/db_digest.py $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.digest \
	  --against runs/frozen/flow_run_14.digest

# The rebuilt final databases of both grades equal the released ones:
# instances and places, connections, and every wire opcode by opcode
check-release-1-2: $(ECO_BUILD)/final.gds
	openroad -python -no_init -exit scripts/db_digest.py $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.digest \
	  --against runs/frozen/release_1_2.digest

check-release-1-3: $(GRADE_BUILD)/final.gds
	openroad -python -no_init -exit scripts/db_digest.py $(GRADE_BUILD)/final.odb $(GRADE_BUILD)/final.digest \
	  --against runs/frozen/release_1_3.digest

# The digest must tell flow run 14 with one cell moved by a site from flow run 14
check-frozen-bad: $(FLOW_BUILD)/final.odb
	@mkdir -p build/checks
	PATCH_ODB=$(FLOW_BUILD)/final.odb OUT_ODB=build/checks/frozen_moved.odb openroad -python -no_init -exit \
	  tests/cases/move_one_cell.py
	@$(call expect_failure,openroad -python -no_init -exit scripts/db_digest.py build/checks/frozen_moved.odb \
	  build/checks/frozen_moved.digest --against runs/frozen/flow_run_14.digest,1)

clean:
	rm -rf build/*

# README picture of a final layout: macros, placed cells (the release 1.2
# ECO's own in magenta) and the M9 straps. PICTURE_ODB=build/eco/final.odb
# PICTURE_PNG=doc/layout_eco.png draws the ECO'd database.
PICTURE_ODB ?= build/flow/final.odb
PICTURE_PNG ?= doc/layout.png
picture: $(PICTURE_ODB)
	PICTURE_ODB=$< PICTURE_DUMP=build/layout_picture.txt openroad -threads 2 -no_init -exit scripts/layout_picture.tcl
	$(PYTHON) scripts/layout_picture.py build/layout_picture.txt $(PICTURE_PNG)
