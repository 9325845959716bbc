include = "signoff/mahogany_tgp.limits.toml"
design = "design.json"
patience = 4

# The final database can be swapped for a copy, such as one with the supply
# pins moved to another bump offset (-D final=...)
[vars]
final = "build/flow/final"

[files]
synth = "build/flow/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# Release 1.2's floorplan and grid, rebuilt from its commit, is the start.
# The new layout keeps its outline, ports and pins, so that it drops into
# the same site on the chip.
[frozen]
start = "build/released/flow/3_pdn.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "new layout of the repaired RTL in release 1.2's outline and pins"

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
