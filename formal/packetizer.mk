# Equivalence proof of a packetizer mutant

PACKETIZER_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/packetizer_frame_end
PACKETIZER_BUILD  ?= build/formal/packetizer
PACKETIZER_MUTANT ?= frame_end_stuck
YOSYS             ?= yosys
SBY               ?= sby

.PHONY: formal-packetizer formal-packetizer-bad

# Patch a copy of the packetizer, build the miter of the original and the copy, and prove
# with sby that every output is equal in every cycle. An undecided proof fails too.
formal-packetizer: run = $(PACKETIZER_BUILD)/$(PACKETIZER_MUTANT)
formal-packetizer:
	@rm -rf $(run)
	@mkdir -p $(run)
	@cp rtl/mtgp_packetizer.sv $(run)/original.sv
	@cp rtl/mtgp_axis_skid.sv $(PACKETIZER_DIR)/miter.ys $(PACKETIZER_DIR)/prove.sby $(run)/
	@cd $(run) && patch --quiet --fuzz=0 -o mutant.sv original.sv $(CURDIR)/$(PACKETIZER_DIR)/$(PACKETIZER_MUTANT).patch \
	  || { echo "$@: FAIL, $(PACKETIZER_MUTANT).patch does not apply to rtl/mtgp_packetizer.sv"; exit 1; }
	@echo "$@: building the miter of rtl/mtgp_packetizer.sv and $(PACKETIZER_MUTANT).patch"
	@cd $(run) && TMPDIR=/tmp $(YOSYS) -q -l miter.log miter.ys \
	  || { echo "$@: FAIL, yosys could not build the miter, see $(run)/miter.log"; exit 1; }
	@echo "$@: proving every output equal for all time (sby, abc pdr)"
	@cd $(run) && start=$$(date +%s); \
	  $(SBY) -f prove.sby > sby.log 2>&1; status=$$?; \
	  grep -h "summary:" sby.log | sed 's/^.*summary: */    /'; \
	  echo "$@: sby exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" sby.log; then \
	    echo "$@: FAIL, the mutant is not proved equivalent, see $(run)/sby.log"; exit 1; \
	  fi
	@echo "$@: PASS, $(PACKETIZER_MUTANT) changes no output"

# Run the proof on an observable mutant, which must end in a counterexample.
formal-packetizer-bad:
	@$(MAKE) --no-print-directory formal-packetizer PACKETIZER_MUTANT=frame_end_set; code=$$?; \
	if [ $$code -ne 0 ] && grep -q "counterexample trace" $(PACKETIZER_BUILD)/frame_end_set/sby.log; then \
	  echo "$@: failed on its bad input, as it must"; \
	else \
	  echo "$@: exit code $$code and no counterexample on a bad input"; exit 1; \
	fi
