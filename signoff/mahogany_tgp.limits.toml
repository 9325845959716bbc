# Mahogany-TGP sign-off limits

kind = "block"
kit = "asap7"

# Twice the planned 50,000 cells
cells = 100000

[limits]
# 3% of the supply at 1.25 times the workload's power, restated at the workload's own power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Register ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Any other clock
[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.035]

# Symbol ports
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Retry ports
[[timing.port]]
name = ["retry_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Output stream
[[timing.port]]
name = ["axis_*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_lane_symbols_per_cycle"
min = 0.5

# Outline fixed at RTL freeze: die 220.158 x 149.040 um
[[goal]]
figure = "die_area_um2"
max = 32813
