# Mahogany-TGP build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# --record on the command line renews runs/signoff.csv from this run, whose
# record check is then not applicable; commit the file after such a run
SIGNOFF_RECORD ?=
CONFIG := signoff/mahogany_tgp.toml

.PHONY: all ci function signoff clean picture

# Hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) of both grades,
# the checks of their LEFs, the timing reports and tables of both modes at
# every corner, and the timing views with the block's OCV with their check,
# the chip-level trial and the loop table
all: flow-views flow-gds check-lef-pins flow-reports flow-timing flow-liberty-derate \
	grade-views grade-gds grade-check-lef-pins grade-lef-compare grade-reports grade-timing grade-liberty-derate \
	flow-ocv-views grade-ocv-views views-check views-check-bad views-trial views-loops

include flow/flow.mk
include flow/backend.mk
include flow/release.mk
include scripts/checks.mk
include model/model.mk
include formal/model.mk
include scripts/ir_offsets.mk
include grade/grade.mk
include views/views.mk

# RTL, bench and mutants, then the flow through global placement with both
# grades' constraints
ci: model-test function formal-mutants formal-mutants-bad ci-flow ci-grade-sdc check-slvt-bad check-floorplan-bad check-xprop \
	check-bist-fault check-bist-leg check-bist-leg-bad check-lef-pins-bad lef-compare-bad views-check-case views-check-case-bad

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_JOBS)

# The whole sign-off from a clean checkout: the layout from synthesis to GDS
# and its views, release 1.2's floorplan as the start of the [frozen] check,
# then the command and the project's own checks side by side. The checks run
# even when the command fails, and the target fails when either does.
signoff: flow-gds flow-views released-floorplan
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > build/signoff.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory project-checks BIST_JOBS=6 || status=1; \
	wait $$signoff_pid || status=1; \
	tail -n 5 build/signoff.log; \
	$(MAKE) --no-print-directory check-ir-scaled SIGNOFF_REPORT=build/signoff/mahogany_tgp/report.json || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: sign-off command and project checks passed"

clean:
	rm -rf build/*

# README picture of a final layout: macros, placed cells and the M9 straps.
# PICTURE_ODB=build/grade_1g/final.odb PICTURE_PNG=doc/layout_1g.png draws
# the grade's database.
PICTURE_ODB ?= build/flow/final.odb
PICTURE_PNG ?= doc/layout.png
picture: $(PICTURE_ODB)
	PICTURE_ODB=$< PICTURE_DUMP=build/layout_picture.txt openroad -threads 2 -no_init -exit scripts/layout_picture.tcl
	$(PYTHON) scripts/layout_picture.py build/layout_picture.txt $(PICTURE_PNG)
