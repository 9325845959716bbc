# The 1.0 GHz grade's drop at its own SRAM powers. The locked limits state the
# 900 MHz powers and an included file cannot be overridden, so this
# configuration repeats the kit, the drop limit and the rest of what the ir
# check reads, with the stated powers scaled to 1.0 GHz. It serves the ir
# check alone: signoff run signoff/mahogany_tgp_1g_ir.toml --only ir
kind = "block"
kit = "asap7"
design = "build/grade_1g/design.json"
patience = 4
cells = 100000

[vars]
final = "build/grade_1g/final"

[files]
synth = "build/flow/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

# Stated SRAM powers at 1.0 GHz, 3.0 and 2.0 mW scaled by 1.111
[power]
workload = "test=workload"
macro_mw = { fakeram_256x128 = 3.334, fakeram_256x64 = 2.223 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[macro]]
name = "fakeram_256x128"
model = "tb/models/fakeram_256x128.sv"

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.sv"

[[mode]]
name = "func"
sdc = ["constraints/func_1g.sdc"]
