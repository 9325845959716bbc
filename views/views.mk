# Timing views with the block's OCV

VIEW_MODES = func shift
VIEW_CORNERS = SS TT FF
VIEW_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -exit
DIE_AREA_UM2 = 32811.35
VIEW_SESSIONS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

.PHONY: flow-ocv-views grade-ocv-views

# Views of one grade: each mode and corner timed flat in a session of its
# own, six sessions side by side, then a pair of Liberty files from each.
# $(1) is the grade's build folder and $(2) its environment for the scripts.
define ocv_views
$(1)/views/ocv/views.hash: $(1)/final.odb $(1)/views/mahogany_tgp_FF.spef FORCE
	@mkdir -p $(1)/views/ocv/measure
	$$(call hash_inputs,$(1)/final.odb $(addprefix $(1)/views/mahogany_tgp,_SS.spef _TT.spef _FF.spef .v) \
	  views/measure.tcl views/write_liberty.py $(wildcard constraints/*.sdc))

$(1)/views/ocv/views.done: $(1)/views/ocv/views.hash
	@status=0; pids=""; \
	for session in $(VIEW_SESSIONS); do \
	  $(2) MODE=$$$${session%_*} CORNER=$$$${session#*_} VIEW_BUILD=$(1) OUT=$(1)/views/ocv/measure/$$$$session.tsv \
	    $(VIEW_OPENROAD) -log $(1)/views/ocv/measure/$$$$session.log views/measure.tcl > /dev/null 2>&1 & \
	  pids="$$$$pids $$$$!"; \
	done; \
	for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	for session in $(VIEW_SESSIONS); do \
	  tail -n 1 $(1)/views/ocv/measure/$$$$session.log; \
	  grep -q "^measure: wrote" $(1)/views/ocv/measure/$$$$session.log || status=1; \
	done; \
	if [ $$$$status -ne 0 ]; then echo "ocv-views: a measuring session failed"; exit 1; fi
	for session in $(VIEW_SESSIONS); do \
	  $(PYTHON) views/write_liberty.py $(1)/views/ocv/measure/$$$$session.tsv --mode $$$${session%_*} \
	    --corner $$$${session#*_} --ports $(1)/views/mahogany_tgp.v --area $(DIE_AREA_UM2) --out $(1)/views/ocv || exit 1; \
	done
	touch $$@
endef

$(eval $(call ocv_views,$(FLOW_BUILD),))
$(eval $(call ocv_views,$(GRADE_BUILD),$(GRADE_ENV)))

flow-ocv-views: $(FLOW_BUILD)/views/ocv/views.done
grade-ocv-views: $(GRADE_BUILD)/views/ocv/views.done

.PHONY: views-check views-check-bad views-check-case views-check-case-bad views-trial views-loops

# Each view against the routed block timed flat with the constraints' OCV,
# at the comparison's point and over the stated range, for both grades, both
# modes and every corner
views-check: flow-ocv-views grade-ocv-views
	$(PYTHON) views/check.py --grade 1.2 --views $(FLOW_BUILD)/views/ocv --database $(FLOW_BUILD)/final.odb \
	  --out $(FLOW_BUILD)/views/check --jobs 6
	$(PYTHON) views/check.py --grade 1g --views $(GRADE_BUILD)/views/ocv --database $(GRADE_BUILD)/final.odb \
	  --sdc 'constraints/{mode}_1g.sdc' --flavours "LVT SLVT" --out $(GRADE_BUILD)/views/check --jobs 6

# A chip with a register of its own on every port group, timed at SS and FF
# in both modes with the views and with the block's netlist and extraction
views-trial: flow-ocv-views grade-ocv-views
	$(PYTHON) views/trial.py --grade "900 MHz" $(FLOW_BUILD) LVT "" --grade "1.0 GHz grade" $(GRADE_BUILD) "LVT SLVT" _1g \
	  --work build/views_trial --jobs 4 --threads 2

# The common clock insertion of each interface pair that can close a loop
# through the chip in one cycle
views-loops: $(FLOW_BUILD)/views/mahogany_tgp_FF.spef $(GRADE_BUILD)/views/mahogany_tgp_FF.spef
	$(PYTHON) views/loops.py --grade "900 MHz" $(FLOW_BUILD) LVT "" --grade "1.0 GHz grade" $(GRADE_BUILD) "LVT SLVT" _1g \
	  --work build/views_loops --jobs 4 --threads 2

# The check must fail on the released nominal views and on a view with one
# arc moved by 2 ps, both against the flat tables of views-check
VIEWS_CHECK_SS = --grade 1.2 --modes func --corners SS --flat '$(FLOW_BUILD)/views/check/flat_{mode}_{corner}.tsv'
views-check-bad: views-check
	@mkdir -p build/checks
	@$(call expect_failure,$(PYTHON) views/check.py $(VIEWS_CHECK_SS) --late '$(FLOW_BUILD)/views/mahogany_tgp_{corner}.lib' \
	  --early '$(FLOW_BUILD)/views/mahogany_tgp_{corner}.lib' --out build/checks/views_nominal > build/checks/views_nominal.log,1)
	$(PYTHON) views/move_arc.py $(FLOW_BUILD)/views/ocv/mahogany_tgp_func_SS_late.lib build/checks/views_moved_late.lib \
	  --pin 'sym_data[5]' --timing-type setup_rising --table rise_constraint
	@$(call expect_failure,$(PYTHON) views/check.py $(VIEWS_CHECK_SS) --late build/checks/views_moved_late.lib \
	  --early '$(FLOW_BUILD)/views/ocv/mahogany_tgp_{mode}_{corner}_early.lib' --out build/checks/views_moved \
	  > build/checks/views_moved.log,1)

# The same on a small committed case, without a layout: the case passes, and
# fails with one arc moved by 2 ps or a view missing
VIEWS_CASE = --grade case --modes func --corners SS --flat tests/cases/views_check_func_SS_flat.tsv \
	--sdc tests/cases/views_check_func.sdc --without-arcs tests/cases/views_check_ports_without_arcs.tsv
views-check-case:
	$(PYTHON) views/check.py $(VIEWS_CASE) --late tests/cases/views_check_func_SS_late.lib \
	  --early tests/cases/views_check_func_SS_early.lib --out build/checks/views_case

views-check-case-bad:
	@mkdir -p build/checks
	$(PYTHON) views/move_arc.py tests/cases/views_check_func_SS_late.lib build/checks/views_case_moved_late.lib \
	  --pin 'sym_data[1]' --timing-type setup_rising --table rise_constraint
	@$(call expect_failure,$(PYTHON) views/check.py $(VIEWS_CASE) --late build/checks/views_case_moved_late.lib \
	  --early tests/cases/views_check_func_SS_early.lib --out build/checks/views_case_moved > build/checks/views_case_moved.log,1)
	@$(call expect_failure,$(PYTHON) views/check.py $(VIEWS_CASE) --late tests/cases/no_such.lib \
	  --early tests/cases/views_check_func_SS_early.lib --out build/checks/views_case_missing > build/checks/views_case_missing.log,2)
