include = "signoff/mahogany_tgp.limits.toml"
design = "build/grade_1g/design.json"
patience = 4

# The 1.0 GHz grade: the 900 MHz database with its slowest paths swapped to
# SLVT in place. The design file is the 900 MHz one with clk at 1.000 ns, and
# the reference for the equivalence proof is the 900 MHz synthesis.
[vars]
final = "build/grade_1g/final"

[files]
synth = "build/flow/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# The 900 MHz final database is the start. The swap changes masters only, so
# every cell keeps its place and every wire stays as routed.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = "threshold swap in place on the 900 MHz routed database"

# The grade's clock, which the locked 1.111 ns period would otherwise allow
[[goal]]
figure = "period_ns"
max = 1.0

# Kit macros, simulated with the project's own models, which can hold a stuck-at fault
[[macro]]
name = "fakeram_256x128"
model = "tb/models/fakeram_256x128.sv"

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.sv"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1g.sdc"]

# Resets, released through mtgp_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta_q", "u_core_reset.sync_q"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through two flip-flops on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta_q", "u_ring_reset.sync_q"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released through two flip-flops on ring_clk"

# Handshake requests and acknowledges of the configuration transfer
[[crossing]]
scheme = "synchroniser"
from = ["*settings_valid", "u_config.send_ack_core_q", "u_config.send_req_q", "u_config.status_ack_ring_q", "u_config.status_req_q"]
reason = "four-phase handshakes between the ring and core domains, each through an mtgp_sync"

# Bundles held stable while their request is synchronized
[[crossing]]
scheme = "qualified"
from = ["u_config.send_hold_q", "u_config.status_hold_q"]
reason = "the settings bundle is taken on clk only when the synchronized send request arrives, and the status bundle on ring_clk only when the synchronized status request arrives; each is loaded before its request rises and held until the acknowledge returns"

# Scan chains, stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for SDFH after floorplanning and stitches eight chains after global placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
