# Murphi models of the retry protocol, the tile groups and the lane pipeline

FORMAL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD   ?= build/formal
RUMUR          ?= rumur
FORMAL_THREADS ?= 4
FORMAL_TIMEOUT ?= 300

.PHONY: model model-clean

# Check one configuration of a model and compare the verifier's verdict with
# the one expected. Arguments: run name, model, const edits for sed, expected
# text in the verifier's output ("No error found" for a configuration that
# must pass), thread count.
define formal_run
.PHONY: model-$(1)
model-$(1):
	@mkdir -p $(FORMAL_BUILD)
	@echo "model $(1): $(2) with $(if $(3),$(3),the checked settings)"
	@sed $(if $(3),$(foreach edit,$(3),-e 's/^\( *$(word 1,$(subst =, ,$(edit))) *:\).*;/\1 $(word 2,$(subst =, ,$(edit)));/'),-e '') \
	  $(FORMAL_DIR)/$(2).m > $(FORMAL_BUILD)/$(1).m
	@$(foreach edit,$(3),grep -q '^ *$(word 1,$(subst =, ,$(edit))) *: $(word 2,$(subst =, ,$(edit)));' $(FORMAL_BUILD)/$(1).m || { echo "model $(1): no constant $(edit)"; exit 1; };)
	@$(RUMUR) --quiet --colour off --threads $(5) --output $(FORMAL_BUILD)/$(1).c $(FORMAL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(FORMAL_BUILD)/$(1) $(FORMAL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	  timeout $(FORMAL_TIMEOUT) $(FORMAL_BUILD)/$(1) > $(FORMAL_BUILD)/$(1).log 2>&1; \
	  status=$$$$?; \
	  echo "model $(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s, $$$$(grep -h 'states, ' $(FORMAL_BUILD)/$(1).log | sed 's/^[[:space:]]*//')"; \
	  if [ $$$$status -eq 124 ]; then echo "model $(1): FAIL, over $(FORMAL_TIMEOUT) s"; exit 1; fi; \
	  if [ "$(4)" = "No error found" ]; then \
	    if [ $$$$status -ne 0 ] || ! grep -q "No error found" $(FORMAL_BUILD)/$(1).log; then \
	      grep -A2 "error trace for the error" $(FORMAL_BUILD)/$(1).log; \
	      echo "model $(1): FAIL, see $(FORMAL_BUILD)/$(1).log"; exit 1; \
	    fi; \
	    echo "model $(1): pass"; \
	  else \
	    if [ $$$$status -eq 0 ] || ! grep -q "$(4)" $(FORMAL_BUILD)/$(1).log; then \
	      echo "model $(1): FAIL, expected \"$(4)\", see $(FORMAL_BUILD)/$(1).log"; exit 1; \
	    fi; \
	    echo "model $(1): counterexample found as expected ($(4))"; \
	  fi
model: model-$(1)
endef

# Checked configurations
$(eval $(call formal_run,retry,retry_protocol,,No error found,$(FORMAL_THREADS)))
$(eval $(call formal_run,groups,tile_groups,,No error found,$(FORMAL_THREADS)))
$(eval $(call formal_run,pipeline,lane_pipeline,,No error found,$(FORMAL_THREADS)))

# Each rule of the plan removed in turn, on one thread so that traces are
# shortest. Every one of these must fail with the error given.
$(eval $(call formal_run,retry-no-early-close,retry_protocol,GROUP_TILES=0 QUEUE_DEPTH=3 CLOSE_RULE=0,deadlock,1))
$(eval $(call formal_run,retry-no-group-rule,retry_protocol,GROUP_TILES=0 QUEUE_DEPTH=3,deadlock,1))
$(eval $(call formal_run,retry-no-group-rule-queue,retry_protocol,GROUP_TILES=0 CLOSE_RULE=2,deadlock,1))
$(eval $(call formal_run,retry-limit-above-buffer,retry_protocol,MTU=6 TILE_LIMIT=5,deadlock,1))
$(eval $(call formal_run,retry-load-early,retry_protocol,LOAD_WAITS=false,table load coded twice,1))
$(eval $(call formal_run,groups-no-group-rule,tile_groups,GROUP_TILES=0,deadlock,1))
$(eval $(call formal_run,pipeline-decision-10,lane_pipeline,DECISION_DELAY=10,committed row differs,1))
$(eval $(call formal_run,pipeline-decision-6,lane_pipeline,DECISION_DELAY=6,committed row differs,1))
$(eval $(call formal_run,pipeline-decision-4,lane_pipeline,DECISION_DELAY=4,committed row differs,1))
$(eval $(call formal_run,pipeline-no-pending-dirty,lane_pipeline,PENDING_DIRTY=false,read another version,1))
$(eval $(call formal_run,pipeline-no-forward,lane_pipeline,FORWARD=false,read a stale row,1))
$(eval $(call formal_run,pipeline-load-early,lane_pipeline,LOAD_WAITS=false,committed row differs,1))

model-clean:
	rm -rf $(FORMAL_BUILD)

include $(FORMAL_DIR)/mutants.mk
