# Release 1.2: BIST compare ECO on release 1.1's final database

ECO_BUILD ?= build/eco
ECO_START = $(FLOW_BUILD)/final.odb

.PHONY: eco-edit eco-route eco-final eco-gds

eco-edit: $(ECO_BUILD)/edit_plan.json
eco-route: $(ECO_BUILD)/7_eco.odb
eco-final: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# Derive the edit from the start: the compare inputs on the select's outputs
# and the test-word nets that replace them
$(ECO_BUILD)/edit.hash: $(ECO_START) FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(ECO_START) eco/netlist_edit.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of the edit changed"; fi

$(ECO_BUILD)/edit_plan.json: $(ECO_BUILD)/edit.hash
	openroad -python -no_init -exit eco/netlist_edit.py $(ECO_START) $@ $(PLATFORM_DIR)/lib/NLDM \
	  > $(ECO_BUILD)/edit.log 2>&1 || { cat $(ECO_BUILD)/edit.log; rm -f $@; exit 1; }
	@grep '^eco edit:' $(ECO_BUILD)/edit.log

# Edit, place the new cells, route, then extract and time the result as the
# release 1.1 ECO does. Below the setup goal, or on any miss of the check,
# eco/repair.tcl repairs the routed result by sizing (in place for the
# start's cells), delay buffers for hold and larger drivers for slew, and the
# check step judges the result again. Release 1.1's repair rounds are not
# used here: they legalize resized cells of the start, which may move them,
# and on flow run 15 a round took the worst setup from -13.1 to -16.9 ps.
ECO_SETUP_GOAL_PS := $(shell python3 -c 'import sys, tomllib; \
  goals = tomllib.load(open(sys.argv[1], "rb"))["goal"]; \
  print(1000 * next(goal["min"] for goal in goals if goal["figure"] == "setup_slack_ns"))' signoff/mahogany_tgp_eco.toml)
eco_setup_met = awk -v goal=$(ECO_SETUP_GOAL_PS) '$$1 == "setup_wns_ps" { found = 1; met = ($$2 >= goal) } \
  END { exit !(found && met) }' $(ECO_BUILD)/7_eco_routed.txt

$(ECO_BUILD)/route.hash: $(ECO_BUILD)/edit_plan.json FORCE
	@sha256sum $(ECO_START) $(ECO_BUILD)/edit_plan.json eco/route.tcl eco/repair.tcl flow/setup.tcl flow/report.tcl \
	  flow/eco.tcl constraints/func.sdc signoff/mahogany_tgp_eco.toml > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of the route changed"; fi

$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/route.hash
	rm -f $@ $(ECO_BUILD)/7_eco_routed.odb
	ECO_START=$(ECO_START) ECO_PLAN=$(ECO_BUILD)/edit_plan.json FLOW_BUILD=$(ECO_BUILD) \
	  $(OPENROAD) -log $(ECO_BUILD)/route.log eco/route.tcl || { rm -f $@; exit 1; }
	if ECO_STEP=check FLOW_BUILD=$(ECO_BUILD) $(OPENROAD) -log $(ECO_BUILD)/7_eco_check_0.log flow/eco.tcl \
	  && $(eco_setup_met); then exit 0; fi; \
	echo "eco: the routed ECO misses the check or the setup goal of $(ECO_SETUP_GOAL_PS) ps, repairing"; \
	mv $@ $(ECO_BUILD)/7_eco_routed.odb; \
	ECO_REPAIR_IN=$(ECO_BUILD)/7_eco_routed.odb ECO_SETUP_GOAL_PS=$(ECO_SETUP_GOAL_PS) FLOW_BUILD=$(ECO_BUILD) \
	  $(OPENROAD) -log $(ECO_BUILD)/7_eco_repair.log eco/repair.tcl || { rm -f $@; exit 1; }; \
	if ECO_STEP=check FLOW_BUILD=$(ECO_BUILD) $(OPENROAD) -log $(ECO_BUILD)/7_eco_check_1.log flow/eco.tcl \
	  && $(eco_setup_met); then exit 0; fi; \
	echo "eco: the repaired ECO still misses"; rm -f $@; exit 1

# Fill and GDS with the release's own scripts
$(ECO_BUILD)/final.hash: $(ECO_BUILD)/7_eco.odb FORCE
	@sha256sum $(ECO_BUILD)/7_eco.odb flow/setup.tcl flow/finish.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of the fill changed"; fi

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.hash
	FLOW_BUILD=$(ECO_BUILD) $(OPENROAD) -log $(ECO_BUILD)/final.log flow/finish.tcl

$(ECO_BUILD)/final.def: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final_gds.hash: $(ECO_BUILD)/final.def FORCE
	@sha256sum $(ECO_BUILD)/final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final_gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --reference-dir $(ECO_BUILD) \
	  --lef-files $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)
	GDS_ALLOW_EMPTY='fakeram_.*' $(KLAYOUT) -zz -rd design_name=mahogany_tgp \
	  -rd in_def=$$(realpath $(ECO_BUILD)/final.def) -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map= \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds" \
	  -rd seal_file= -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/final_gds.log 2>&1 \
	  || { cat $(ECO_BUILD)/final_gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(ECO_BUILD)/final_gds.log
