# ECO RTL, resynthesis and BIST checks

PYTHON ?= python3
YOSYS ?= yosys
BIST_JOBS ?= 4
ECO_BUILD ?= build/eco
ECO_PATCH := eco/bist_compare.patch
ECO_FINAL_V ?= $(ECO_BUILD)/final.odb

# RTL list of a design file. The frozen list is read from design.json whatever DESIGN_JSON says.
ECO_LIST_FILES = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
ECO_RTL_FILES = $(shell $(ECO_LIST_FILES) design.json)

ECO_CHECKS = eco-check-xprop eco-check-xprop-netlist eco-check-bist-fault eco-check-bist-fault-netlist \
	eco-check-bist-leg-old
ECO_BAD_CHECKS = eco-check-bist-leg-bad

.PHONY: eco-rtl eco-synth eco-checks eco-checks-bad $(ECO_CHECKS) $(ECO_BAD_CHECKS) FORCE
FORCE:

# Like the flow's hash files, rewritten only when an input's content changes
define eco_hash_inputs
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $(notdir $(basename $@)) changed"; fi
endef

eco-rtl: $(ECO_BUILD)/design.json
eco-synth: $(ECO_BUILD)/synth/1_synth.v

# Patched copy of the RTL
$(ECO_BUILD)/rtl.hash: FORCE
	$(call eco_hash_inputs,design.json $(ECO_RTL_FILES) $(ECO_PATCH))

# Copy every RTL file, patch the copy, and point a copy of design.json at it.
# A hunk that needs an offset or fuzz fails, because the patch is written
# against release 1.1's files exactly.
$(ECO_BUILD)/design.json: $(ECO_BUILD)/rtl.hash
	rm -rf $(ECO_BUILD)/rtl $@
	mkdir -p $(ECO_BUILD)/rtl
	cp $(ECO_RTL_FILES) $(ECO_BUILD)/rtl/
	patch -d $(ECO_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_BUILD)/patch.log || { cat $(ECO_BUILD)/patch.log; exit 1; }
	@cat $(ECO_BUILD)/patch.log
	@if grep -q -E 'offset|fuzz' $(ECO_BUILD)/patch.log; then echo "eco-rtl: $(ECO_PATCH) does not apply exactly"; exit 1; fi
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = [sys.argv[1] + "/" + f if f.startswith("rtl/") else f for f in d["files"]]; \
		print(json.dumps(d, indent=2))' $(ECO_BUILD) > $@.new
	mv $@.new $@

# Resynthesis of the patched RTL by the frozen synthesis script
$(ECO_BUILD)/synth/1_synth.hash: $(ECO_BUILD)/design.json FORCE
	$(call eco_hash_inputs,$(ECO_BUILD)/design.json $$($(ECO_LIST_FILES) $(ECO_BUILD)/design.json) flow/synth.tcl)

$(ECO_BUILD)/synth/1_synth.v: $(ECO_BUILD)/synth/1_synth.hash
	DESIGN_JSON=$(ECO_BUILD)/design.json FLOW_BUILD=$(ECO_BUILD)/synth TMPDIR=/tmp $(YOSYS) -q -l $(ECO_BUILD)/synth/1_synth.log -c flow/synth.tcl
	@tail -n 4 $(ECO_BUILD)/synth/1_synth.stat

# Checks on the patched RTL and the ECO's netlist
eco-checks:
	@failed=""; \
	for target in $(ECO_CHECKS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco-checks: PASS"

eco-check-xprop: $(ECO_BUILD)/design.json
	$(PYTHON) scripts/check_xprop.py $(RTL_SIM_FLAGS) --design $(ECO_BUILD)/design.json --build build/checks/eco_xprop

eco-check-xprop-netlist:
	$(PYTHON) scripts/check_xprop.py --netlist $(ECO_FINAL_V) --build build/checks/eco_xprop

# The frozen cases and the faults on the select's BIST leg
eco-check-bist-fault: $(ECO_BUILD)/design.json
	$(PYTHON) scripts/check_bist_fault.py --jobs $(BIST_JOBS) $(RTL_SIM_FLAGS) --design $(ECO_BUILD)/design.json \
		--cases tests/cases/check_bist_fault_cases.txt tests/cases/check_bist_fault_leg_cases.txt \
		--build build/checks/eco_bist

# A netlist has no wrapper to plant a leg fault in, so it runs the frozen cases only.
eco-check-bist-fault-netlist:
	$(PYTHON) scripts/check_bist_fault.py --jobs $(BIST_JOBS) --netlist $(ECO_FINAL_V) --build build/checks/eco_bist_netlist

# The leg faults in release 1.1's wrappers, which must miss the swap and the inversion
eco-check-bist-leg-old:
	$(PYTHON) scripts/check_bist_fault.py --jobs $(BIST_JOBS) $(RTL_SIM_FLAGS) \
		--cases tests/cases/check_bist_fault_leg_old_cases.txt --build build/checks/eco_bist_leg_old

eco-checks-bad: $(ECO_BAD_CHECKS)

eco-check-bist-leg-bad: $(ECO_BUILD)/design.json
	@$(call expect_failure,$(PYTHON) scripts/check_bist_fault.py --jobs $(BIST_JOBS) $(RTL_SIM_FLAGS) --design $(ECO_BUILD)/design.json \
		--cases tests/cases/check_bist_fault_leg_bad_cases.txt --build build/checks/eco_bist_leg_bad,1)
