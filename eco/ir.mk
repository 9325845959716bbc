# ECO drop at the worst bump offsets

PYTHON ?= python3
ECO_BUILD ?= build/eco
IR_ECO_BUILD ?= build/ir_offsets_eco
IR_ECO_CONFIG ?= signoff/mahogany_tgp_eco.toml
IR_ECO_TABLE ?= runs/ir_offsets_eco
IR_SIGNOFF_JOBS ?= 2

.PHONY: eco-ir-offsets

# The ECO leaves the grid and the macros as released, so the two offsets come
# from release 1.1's table, the worst of each rail there. The sign-off offset
# is judged by the ECO's own sign-off run. The target fails when a run does not
# finish, when its report has no ir figures, or when check_ir_scaled.py fails.
eco-ir-offsets:
	$(PYTHON) scripts/ir_offsets.py --config $(IR_ECO_CONFIG) --final $(ECO_BUILD)/final.odb \
		--worst-of runs/ir_offsets/table.csv --build $(IR_ECO_BUILD) --jobs 2 \
		--signoff-jobs $(IR_SIGNOFF_JOBS) --table $(IR_ECO_TABLE)
