# Timing views with the block's OCV

VIEW_MODES = func shift
VIEW_CORNERS = SS TT FF
VIEW_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -exit
DIE_AREA_UM2 = 32811.35
VIEW_SESSIONS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

.PHONY: eco-ocv-views grade-ocv-views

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

$(eval $(call ocv_views,$(ECO_BUILD),))
$(eval $(call ocv_views,$(GRADE_BUILD),$(GRADE_ENV)))

eco-ocv-views: $(ECO_BUILD)/views/ocv/views.done
grade-ocv-views: $(GRADE_BUILD)/views/ocv/views.done
