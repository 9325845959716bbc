# ECO hand-off views, timing reports and comparisons

ECO_BUILD ?= build/eco
ECO_VIEWS = $(ECO_BUILD)/views
ECO_VIEW_FILES = $(addprefix $(ECO_VIEWS)/mahogany_tgp,.lef .v _SS.lib _TT.lib _FF.lib _SS.spef _TT.spef _FF.spef _func.sdc \
	_shift.sdc)
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_REPORT_FILES = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(ECO_REPORTS)/$(mode)_$(corner).rpt))
ECO_TIMING = $(ECO_BUILD)/timing
ECO_TIMING_FILES = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(ECO_TIMING)/$(mode)_$(corner).tsv))
ECO_DERATED = $(ECO_BUILD)/views_derated
ECO_BASE_LEF ?= $(VIEWS)/mahogany_tgp.lef

.PHONY: eco-views eco-reports eco-timing eco-lef-compare eco-lef-compare-bad eco-liberty-derate

eco-views: $(ECO_VIEW_FILES)
eco-reports: $(ECO_REPORTS)/excerpt.txt

# Write the views of the ECO's database with the flow's own script, one
# session after another as the flow does
$(ECO_VIEWS)/views.hash: $(ECO_BUILD)/final.odb FORCE
	@mkdir -p $(ECO_VIEWS)
	$(call hash_inputs,$(ECO_BUILD)/final.odb flow/views.tcl constraints/func.sdc constraints/shift.sdc)

$(ECO_VIEWS)/mahogany_tgp_SS.lib: $(ECO_VIEWS)/views.hash
	FLOW_BUILD=$(ECO_BUILD) VIEW=SS $(OPENROAD) -log $(ECO_VIEWS)/views_SS.log flow/views.tcl

$(ECO_VIEWS)/mahogany_tgp_TT.lib: $(ECO_VIEWS)/mahogany_tgp_SS.lib
	FLOW_BUILD=$(ECO_BUILD) VIEW=TT $(OPENROAD) -log $(ECO_VIEWS)/views_TT.log flow/views.tcl

$(ECO_VIEWS)/mahogany_tgp_FF.lib: $(ECO_VIEWS)/mahogany_tgp_TT.lib
	FLOW_BUILD=$(ECO_BUILD) VIEW=FF $(OPENROAD) -log $(ECO_VIEWS)/views_FF.log flow/views.tcl

$(ECO_VIEWS)/mahogany_tgp_func.sdc: $(ECO_VIEWS)/mahogany_tgp_FF.lib
	FLOW_BUILD=$(ECO_BUILD) VIEW=func $(OPENROAD) -log $(ECO_VIEWS)/views_func.log flow/views.tcl

$(ECO_VIEWS)/mahogany_tgp_shift.sdc: $(ECO_VIEWS)/mahogany_tgp_func.sdc
	FLOW_BUILD=$(ECO_BUILD) VIEW=shift $(OPENROAD) -log $(ECO_VIEWS)/views_shift.log flow/views.tcl

$(ECO_VIEWS)/mahogany_tgp.lef $(ECO_VIEWS)/mahogany_tgp.v $(ECO_VIEWS)/mahogany_tgp_SS.spef: $(ECO_VIEWS)/mahogany_tgp_SS.lib
$(ECO_VIEWS)/mahogany_tgp_TT.spef: $(ECO_VIEWS)/mahogany_tgp_TT.lib
$(ECO_VIEWS)/mahogany_tgp_FF.spef: $(ECO_VIEWS)/mahogany_tgp_FF.lib

# Timing reports of both modes at every corner, with the flow's script and
# excerpt
$(ECO_REPORTS)/reports.hash: $(addprefix $(ECO_VIEWS)/mahogany_tgp_,SS.spef TT.spef FF.spef) FORCE
	@mkdir -p $(ECO_REPORTS)
	$(call hash_inputs,$(ECO_VIEWS)/views.hash flow/timing_reports.tcl constraints/func.sdc constraints/shift.sdc)

$(ECO_REPORT_FILES) &: $(ECO_REPORTS)/reports.hash
	for mode in func shift; do for corner in SS TT FF; do \
	  FLOW_BUILD=$(ECO_BUILD) MODE=$$mode CORNER=$$corner $(REPORT_OPENROAD) -log $(ECO_REPORTS)/$${mode}_$$corner.log \
	    flow/timing_reports.tcl || exit 1; \
	done; done

$(ECO_REPORTS)/excerpt.txt: $(ECO_REPORT_FILES) scripts/timing_excerpt.py
	python3 scripts/timing_excerpt.py $(ECO_REPORTS) "the reports in $(ECO_REPORTS)" $@

# Worst slacks, the worst endpoints, the worst setup with the BIST fail flags
# set aside, and the paths into the flags. The table fails when a lane
# register other than the SRAM macros and the flags reaches a flag's D pin,
# because the new compare takes no functional data. It is written on every
# run, so that a failure is never left behind as an up-to-date file.
$(ECO_TIMING)/timing.hash: $(addprefix $(ECO_VIEWS)/mahogany_tgp_,SS.spef TT.spef FF.spef) FORCE
	@mkdir -p $(ECO_TIMING)
	$(call hash_inputs,$(ECO_VIEWS)/views.hash eco/timing.tcl constraints/func.sdc constraints/shift.sdc)

$(ECO_TIMING_FILES) &: $(ECO_TIMING)/timing.hash
	for mode in func shift; do for corner in SS TT FF; do \
	  ECO_BUILD=$(ECO_BUILD) MODE=$$mode CORNER=$$corner $(REPORT_OPENROAD) -log $(ECO_TIMING)/$${mode}_$$corner.log \
	    eco/timing.tcl || exit 1; \
	done; done

eco-timing: $(ECO_TIMING_FILES)
	python3 scripts/eco_timing_table.py timing $(ECO_TIMING) --out $(ECO_TIMING)/eco_timing.txt

# Every pin of the ECO's LEF matches release 1.1's LEF in direction, use and
# shapes
eco-lef-compare: $(ECO_BASE_LEF) $(ECO_VIEWS)/mahogany_tgp.lef
	python3 scripts/compare_lef_pins.py $(ECO_BASE_LEF) $(ECO_VIEWS)/mahogany_tgp.lef

# The comparison must fail on changed pins and on a LEF that is missing
eco-lef-compare-bad:
	@$(call expect_failure,python3 scripts/compare_lef_pins.py tests/cases/compare_lef_pins_base.lef \
	  tests/cases/compare_lef_pins_changed.lef,1)
	@$(call expect_failure,python3 scripts/compare_lef_pins.py tests/cases/compare_lef_pins_base.lef \
	  tests/cases/no_such.lef,2)

# Slow and fast timing models written with the OCV derates in force, against
# the routed block timed flat with and without the derates
eco-liberty-derate: $(ECO_DERATED)/comparison.txt

$(ECO_DERATED)/mahogany_tgp_SS.lib $(ECO_DERATED)/mahogany_tgp_FF.lib &: $(ECO_VIEWS)/mahogany_tgp_FF.lib eco/timing.tcl
	@mkdir -p $(ECO_DERATED)
	for corner in SS FF; do \
	  ECO_BUILD=$(ECO_BUILD) TIMING_STEP=liberty CORNER=$$corner $(REPORT_OPENROAD) -log $(ECO_DERATED)/liberty_$$corner.log \
	    eco/timing.tcl || exit 1; \
	done

$(ECO_DERATED)/comparison.txt: $(ECO_DERATED)/mahogany_tgp_SS.lib $(ECO_DERATED)/mahogany_tgp_FF.lib scripts/port_timing.tcl \
	  scripts/liberty_ports.py scripts/eco_timing_table.py
	for corner in SS FF; do \
	  CORNER=$$corner ODB=$(ECO_BUILD)/final.odb VIEWS=$(ECO_VIEWS) OUT=$(ECO_DERATED)/port_timing_$$corner.tsv \
	    $(REPORT_OPENROAD) -log $(ECO_DERATED)/port_timing_$$corner.log scripts/port_timing.tcl || exit 1; \
	  CORNER=$$corner ODB=$(ECO_BUILD)/final.odb VIEWS=$(ECO_VIEWS) OUT=$(ECO_DERATED)/port_timing_nominal_$$corner.tsv \
	    DERATES=0 $(REPORT_OPENROAD) -log $(ECO_DERATED)/port_timing_nominal_$$corner.log scripts/port_timing.tcl || exit 1; \
	done
	python3 scripts/liberty_ports.py --views $(ECO_DERATED) --routed '$(ECO_DERATED)/port_timing_{corner}.tsv' \
	  --corners SS FF > $(ECO_DERATED)/liberty_ports_ocv.txt
	python3 scripts/liberty_ports.py --views $(ECO_DERATED) --routed '$(ECO_DERATED)/port_timing_nominal_{corner}.tsv' \
	  --corners SS FF > $(ECO_DERATED)/liberty_ports_nominal.txt
	python3 scripts/eco_timing_table.py liberty $(ECO_DERATED) --views $(ECO_VIEWS) --out $@
