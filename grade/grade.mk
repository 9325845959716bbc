# 1.0 GHz grade

GRADE_BUILD ?= build/grade_1g
GRADE_CONFIG := signoff/mahogany_tgp_1g.toml
GRADE_IR_CONFIG := signoff/mahogany_tgp_1g_ir.toml
GRADE_VIEWS = $(GRADE_BUILD)/views
GRADE_REPORTS = $(GRADE_BUILD)/reports
GRADE_TIMING = $(GRADE_BUILD)/timing
GRADE_DERATED = $(GRADE_BUILD)/views_derated
GRADE_MEASURE = $(GRADE_BUILD)/measure

# The release scripts read the SLVT Liberty beside the LVT one, and the
# grade's constraints in place of the 900 MHz ones, under these two variables
GRADE_ENV = VT_FLAVOURS="LVT SLVT" SDC_SUFFIX=_1g

# Setup goal of the swap on the 900 MHz extraction, and the hold slack that
# a pin must keep before its cell is swapped, both in ps. On release 1.3 the
# swap's timing and sign-off's agreed within 0.01 ps, so the goal is room for
# the SLVT pins' loads and for what the swap leaves near the limit. On release
# 1.5 one path stops at +14.98 ps with no LVT logic cell left to swap, and on
# release 1.6 one at +1.69 ps (the BIST test word into a tile buffer), so the
# swap names the paths it leaves below the goal and fails only on a setup or
# hold miss.
GRADE_SETUP_GOAL_PS = 10
GRADE_HOLD_GUARD_PS = 15

GRADE_OFFSETS = 87.5,2.5 90,2.5 87.5,5 75,5 72.5,5 75,7.5 72.5,7.5
GRADE_IR_TABLE ?= runs/ir_offsets_1g

GRADE_VIEW_FILES = $(addprefix $(GRADE_VIEWS)/mahogany_tgp,.lef .v _SS.lib _TT.lib _FF.lib _SS.spef _TT.spef _FF.spef \
	_func.sdc _shift.sdc)
GRADE_REPORT_FILES = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(GRADE_REPORTS)/$(mode)_$(corner).rpt))
GRADE_TIMING_FILES = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(GRADE_TIMING)/$(mode)_$(corner).tsv))

.PHONY: grade-measure grade-design grade-final grade-gds grade-views grade-reports grade-timing grade-liberty-derate \
	grade-lef-compare grade-check-lef-pins grade-ir grade-ir-offsets grade-project-checks grade-checks signoff-1g ci-grade-sdc

grade-design: $(GRADE_BUILD)/design.json
grade-final: $(GRADE_BUILD)/final.odb
grade-gds: $(GRADE_BUILD)/final.gds
grade-views: $(GRADE_VIEW_FILES)
grade-reports: $(GRADE_REPORTS)/excerpt.txt

# The 900 MHz final database timed at 1.000 ns at every corner, with every
# failing endpoint and the cells of its path, and the table of the run record
grade-measure: $(VIEWS)/mahogany_tgp_FF.spef
	@mkdir -p $(GRADE_MEASURE)
	for corner in SS TT FF; do \
	  GRADE_START=$(FLOW_BUILD) GRADE_MEASURE=$(GRADE_MEASURE) GRADE_SDC=constraints/func_1g.sdc CORNER=$$corner \
	    $(REPORT_OPENROAD) -log $(GRADE_MEASURE)/measure_$$corner.log grade/measure.tcl || exit 1; \
	done
	$(PYTHON) grade/measure_table.py $(GRADE_MEASURE) --swap $(GRADE_BUILD)/swap.txt --final $(GRADE_BUILD)/final.odb \
	  --out runs/timing/grade_1g_measure.txt

# The design file with clk at 1.000 ns, so that the bench and the
# workload run at the grade's clock, and the grade's own flow and constraints
$(GRADE_BUILD)/design.json: $(DESIGN_JSON)
	@mkdir -p $(GRADE_BUILD)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]; \
	  assert len(clocks) == 1; clocks[0].update(period_ns=1.0, target_ns=1.0); \
	  design["flow"].update(config="grade/grade.mk", sdc=["constraints/func_1g.sdc"]); \
	  print(json.dumps(design, indent=2))' $< > $@.new
	mv $@.new $@

# Swap in place on the 900 MHz final database, timed on its extraction
$(GRADE_BUILD)/swap.hash: $(FLOW_BUILD)/final.odb $(VIEWS)/mahogany_tgp_SS.spef $(VIEWS)/mahogany_tgp_FF.spef FORCE
	@mkdir -p $(GRADE_BUILD)
	@sha256sum $(FLOW_BUILD)/final.odb $(VIEWS)/mahogany_tgp_SS.spef $(VIEWS)/mahogany_tgp_FF.spef grade/swap.tcl \
	  flow/setup.tcl constraints/func_1g.sdc > $@.new
	@echo "goal $(GRADE_SETUP_GOAL_PS) guard $(GRADE_HOLD_GUARD_PS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "grade: inputs of the swap changed"; fi

$(GRADE_BUILD)/final.odb: $(GRADE_BUILD)/swap.hash
	rm -f $@
	GRADE_START=$(FLOW_BUILD) GRADE_BUILD=$(GRADE_BUILD) GRADE_SDC=constraints/func_1g.sdc \
	  GRADE_SETUP_GOAL_PS=$(GRADE_SETUP_GOAL_PS) GRADE_HOLD_GUARD_PS=$(GRADE_HOLD_GUARD_PS) \
	  $(OPENROAD) -log $(GRADE_BUILD)/swap.log grade/swap.tcl || { rm -f $@; exit 1; }
	@grep '^grade swap:' $(GRADE_BUILD)/swap.log | tail -n 3

$(GRADE_BUILD)/final.def: $(GRADE_BUILD)/final.odb

# GDS with the SLVT cells' layouts beside the LVT and RVT ones, streamed
# again when the DEF's content changes. The DEF has no recipe of its own, so
# make keeps the date it had before the swap wrote it again, and a rule on
# that date kept an earlier swap's GDS (flow run 26).
$(GRADE_BUILD)/final_gds.hash: $(GRADE_BUILD)/final.def FORCE
	@sha256sum $(GRADE_BUILD)/final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "grade: inputs of the GDS changed"; fi

$(GRADE_BUILD)/final.gds: $(GRADE_BUILD)/final_gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(GRADE_BUILD)/klayout.lyt --reference-dir $(GRADE_BUILD) \
	  --lef-files $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)
	GDS_ALLOW_EMPTY='fakeram_.*' $(KLAYOUT) -zz -rd design_name=mahogany_tgp \
	  -rd in_def=$$(realpath $(GRADE_BUILD)/final.def) -rd out_file=$@ -rd tech_file=$(GRADE_BUILD)/klayout.lyt -rd layer_map= \
	  -rd in_files="$(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
	    asap7sc7p5t_28_SL_220121a.gds)" \
	  -rd seal_file= -r $(FLOW_HOME)/util/def2stream.py > $(GRADE_BUILD)/final_gds.log 2>&1 \
	  || { cat $(GRADE_BUILD)/final_gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(GRADE_BUILD)/final_gds.log

# Hand-off views with the release's script, a corner a session
$(GRADE_VIEWS)/views.hash: $(GRADE_BUILD)/final.odb FORCE
	@mkdir -p $(GRADE_VIEWS)
	$(call hash_inputs,$(GRADE_BUILD)/final.odb flow/views.tcl constraints/func_1g.sdc constraints/shift_1g.sdc)

$(GRADE_VIEWS)/mahogany_tgp_SS.lib: $(GRADE_VIEWS)/views.hash
	$(GRADE_ENV) FLOW_BUILD=$(GRADE_BUILD) VIEW=SS $(OPENROAD) -log $(GRADE_VIEWS)/views_SS.log flow/views.tcl

$(GRADE_VIEWS)/mahogany_tgp_TT.lib: $(GRADE_VIEWS)/mahogany_tgp_SS.lib
	$(GRADE_ENV) FLOW_BUILD=$(GRADE_BUILD) VIEW=TT $(OPENROAD) -log $(GRADE_VIEWS)/views_TT.log flow/views.tcl

$(GRADE_VIEWS)/mahogany_tgp_FF.lib: $(GRADE_VIEWS)/mahogany_tgp_TT.lib
	$(GRADE_ENV) FLOW_BUILD=$(GRADE_BUILD) VIEW=FF $(OPENROAD) -log $(GRADE_VIEWS)/views_FF.log flow/views.tcl

$(GRADE_VIEWS)/mahogany_tgp_func.sdc: $(GRADE_VIEWS)/mahogany_tgp_FF.lib
	$(GRADE_ENV) FLOW_BUILD=$(GRADE_BUILD) VIEW=func $(OPENROAD) -log $(GRADE_VIEWS)/views_func.log flow/views.tcl

$(GRADE_VIEWS)/mahogany_tgp_shift.sdc: $(GRADE_VIEWS)/mahogany_tgp_func.sdc
	$(GRADE_ENV) FLOW_BUILD=$(GRADE_BUILD) VIEW=shift $(OPENROAD) -log $(GRADE_VIEWS)/views_shift.log flow/views.tcl

$(GRADE_VIEWS)/mahogany_tgp.lef $(GRADE_VIEWS)/mahogany_tgp.v $(GRADE_VIEWS)/mahogany_tgp_SS.spef: $(GRADE_VIEWS)/mahogany_tgp_SS.lib
$(GRADE_VIEWS)/mahogany_tgp_TT.spef: $(GRADE_VIEWS)/mahogany_tgp_TT.lib
$(GRADE_VIEWS)/mahogany_tgp_FF.spef: $(GRADE_VIEWS)/mahogany_tgp_FF.lib

# Timing reports of both modes at every corner
$(GRADE_REPORTS)/reports.hash: $(addprefix $(GRADE_VIEWS)/mahogany_tgp_,SS.spef TT.spef FF.spef) FORCE
	@mkdir -p $(GRADE_REPORTS)
	$(call hash_inputs,$(GRADE_VIEWS)/views.hash flow/timing_reports.tcl constraints/func_1g.sdc constraints/shift_1g.sdc)

$(GRADE_REPORT_FILES) &: $(GRADE_REPORTS)/reports.hash
	for mode in func shift; do for corner in SS TT FF; do \
	  $(GRADE_ENV) FLOW_BUILD=$(GRADE_BUILD) MODE=$$mode CORNER=$$corner $(REPORT_OPENROAD) \
	    -log $(GRADE_REPORTS)/$${mode}_$$corner.log flow/timing_reports.tcl || exit 1; \
	done; done

$(GRADE_REPORTS)/excerpt.txt: $(GRADE_REPORT_FILES) scripts/timing_excerpt.py
	python3 scripts/timing_excerpt.py $(GRADE_REPORTS) "the reports in $(GRADE_REPORTS)" $@

# Worst slacks and endpoints per mode and corner, with the release's table
$(GRADE_TIMING)/timing.hash: $(addprefix $(GRADE_VIEWS)/mahogany_tgp_,SS.spef TT.spef FF.spef) FORCE
	@mkdir -p $(GRADE_TIMING)
	$(call hash_inputs,$(GRADE_VIEWS)/views.hash eco/timing.tcl constraints/func_1g.sdc constraints/shift_1g.sdc)

$(GRADE_TIMING_FILES) &: $(GRADE_TIMING)/timing.hash
	for mode in func shift; do for corner in SS TT FF; do \
	  $(GRADE_ENV) ECO_BUILD=$(GRADE_BUILD) MODE=$$mode CORNER=$$corner $(REPORT_OPENROAD) \
	    -log $(GRADE_TIMING)/$${mode}_$$corner.log eco/timing.tcl || exit 1; \
	done; done

grade-timing: $(GRADE_TIMING_FILES)
	python3 scripts/eco_timing_table.py timing $(GRADE_TIMING) --out $(GRADE_TIMING)/eco_timing.txt

# Timing models with the derates in force against the block timed flat
grade-liberty-derate: $(GRADE_DERATED)/comparison.txt

$(GRADE_DERATED)/mahogany_tgp_SS.lib $(GRADE_DERATED)/mahogany_tgp_FF.lib &: $(GRADE_VIEWS)/mahogany_tgp_FF.lib eco/timing.tcl
	@mkdir -p $(GRADE_DERATED)
	for corner in SS FF; do \
	  $(GRADE_ENV) ECO_BUILD=$(GRADE_BUILD) TIMING_STEP=liberty CORNER=$$corner $(REPORT_OPENROAD) \
	    -log $(GRADE_DERATED)/liberty_$$corner.log eco/timing.tcl || exit 1; \
	done

$(GRADE_DERATED)/comparison.txt: $(GRADE_DERATED)/mahogany_tgp_SS.lib $(GRADE_DERATED)/mahogany_tgp_FF.lib \
	  scripts/port_timing.tcl scripts/liberty_ports.py scripts/eco_timing_table.py
	for corner in SS FF; do \
	  $(GRADE_ENV) CORNER=$$corner ODB=$(GRADE_BUILD)/final.odb VIEWS=$(GRADE_VIEWS) OUT=$(GRADE_DERATED)/port_timing_$$corner.tsv \
	    $(REPORT_OPENROAD) -log $(GRADE_DERATED)/port_timing_$$corner.log scripts/port_timing.tcl || exit 1; \
	  $(GRADE_ENV) CORNER=$$corner ODB=$(GRADE_BUILD)/final.odb VIEWS=$(GRADE_VIEWS) \
	    OUT=$(GRADE_DERATED)/port_timing_nominal_$$corner.tsv DERATES=0 $(REPORT_OPENROAD) \
	    -log $(GRADE_DERATED)/port_timing_nominal_$$corner.log scripts/port_timing.tcl || exit 1; \
	done
	python3 scripts/liberty_ports.py --views $(GRADE_DERATED) --routed '$(GRADE_DERATED)/port_timing_{corner}.tsv' \
	  --corners SS FF > $(GRADE_DERATED)/liberty_ports_ocv.txt
	python3 scripts/liberty_ports.py --views $(GRADE_DERATED) --routed '$(GRADE_DERATED)/port_timing_nominal_{corner}.tsv' \
	  --corners SS FF > $(GRADE_DERATED)/liberty_ports_nominal.txt
	python3 scripts/eco_timing_table.py liberty $(GRADE_DERATED) --views $(GRADE_VIEWS) --out $@

# Every pin of the grade's LEF matches the 900 MHz LEF, and every M9 strap is a
# supply pin open from above
grade-lef-compare: $(VIEWS)/mahogany_tgp.lef $(GRADE_VIEWS)/mahogany_tgp.lef
	python3 scripts/compare_lef_pins.py $(VIEWS)/mahogany_tgp.lef $(GRADE_VIEWS)/mahogany_tgp.lef

grade-check-lef-pins: $(GRADE_VIEWS)/mahogany_tgp.lef
	$(PYTHON) scripts/check_lef_pins.py $<

# The grade's drop at its own SRAM powers: the ir check of the second
# configuration at the sign-off offset, then at the seven offsets nearest the
# limit in release 1.1's study, each judged at 1.25 times the power
grade-ir: $(GRADE_BUILD)/final.odb $(GRADE_BUILD)/design.json
	$(SIGNOFF) run $(GRADE_IR_CONFIG) --only ir --out build/signoff/grade_1g_ir -j 2 > $(GRADE_BUILD)/ir.log 2>&1; \
	  tail -n 3 $(GRADE_BUILD)/ir.log
	$(PYTHON) scripts/check_ir_scaled.py build/signoff/grade_1g_ir/report.json

grade-ir-offsets: $(GRADE_BUILD)/final.odb $(GRADE_BUILD)/design.json
	$(PYTHON) scripts/ir_offsets.py --config $(GRADE_IR_CONFIG) --final $(GRADE_BUILD)/final.odb \
	  --offsets '$(GRADE_OFFSETS)' --build build/ir_offsets_1g --jobs 3 --signoff-jobs 2 --table $(GRADE_IR_TABLE) --picture ''

# Simulations of the grade's netlist: four-state, and the memory BIST with
# every frozen fault case
grade-checks:
	@failed=""; \
	$(PYTHON) scripts/check_xprop.py --netlist $(GRADE_BUILD)/final.odb --build build/checks/grade_xprop || failed="$$failed xprop"; \
	$(PYTHON) scripts/check_bist_fault.py --jobs $(BIST_JOBS) --netlist $(GRADE_BUILD)/final.odb \
	  --build build/checks/grade_bist_netlist || failed="$$failed bist"; \
	if [ -n "$$failed" ]; then echo "grade-checks: FAIL:$$failed"; exit 1; fi; \
	echo "grade-checks: PASS"

# Every project check on the grade, the simulations beside the rest
GRADE_CHECK_TARGETS = "check-slvt FINAL_ODB=$(GRADE_BUILD)/final.odb CHECK_BUILD=build/checks/grade" check-slvt-bad \
	"check-scan SCAN_V=$(GRADE_BUILD)/final.odb CHECK_BUILD=build/checks/grade" \
	"check-floorplan-final FINAL_ODB=$(GRADE_BUILD)/final.odb CHECK_BUILD=build/checks/grade" \
	grade-check-lef-pins grade-lef-compare grade-ir grade-ir-offsets grade-reports grade-timing grade-liberty-derate
grade-project-checks:
	@mkdir -p build/checks
	@$(MAKE) --no-print-directory grade-checks > build/checks/grade_checks.log 2>&1 & simulations=$$!; \
	failed=""; \
	for target in $(GRADE_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $${target%% *}"; \
	done; \
	wait $$simulations || failed="$$failed grade-checks"; \
	tail -n 3 build/checks/grade_checks.log; \
	if [ -n "$$failed" ]; then echo "grade-project-checks: FAIL:$$failed"; exit 1; fi; \
	echo "grade-project-checks: PASS"

# The grade from a clean checkout: the 900 MHz layout as make signoff builds it, the
# swap, the grade's views, its sign-off run and every project check on it.
# The checks run even when the command fails, and the target fails when
# either does.
signoff-1g: flow-gds flow-views grade-design grade-gds grade-views
	@status=0; \
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > build/signoff_1g.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory grade-project-checks BIST_JOBS=4 || status=1; \
	wait $$signoff_pid || status=1; \
	tail -n 5 build/signoff_1g.log; \
	$(MAKE) --no-print-directory check-ir-scaled SIGNOFF_REPORT=build/signoff/mahogany_tgp_1g/report.json || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-1g: FAIL"; exit 1; fi; \
	echo "signoff-1g: sign-off command and project checks passed on the 1.0 GHz grade"

# CI: the grade's constraints held to the locked limits on the placed design,
# before any layout of the grade
ci-grade-sdc: $(FLOW_BUILD)/4_place.odb $(GRADE_BUILD)/design.json
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(FLOW_BUILD)/4_place.odb
