# Funicular-LSU top: dispatch, squash control, history buffer, AXI4-Lite registers and four banks

kind = "block"
kit = "asap7"

# twice the planned 15,000 cells of the top's own logic
cells = 30000

# the top's share of the 2.5% static IR limit; each bank takes 1.0%
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# history buffer, 12 mW spread over its two data macros and its metadata macro
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 4.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# issue link, register file, refetch and the core reset
[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "refetch_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# TLB
[[timing.port]]
name = "tlb_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# L1 fabric
[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite, on aclk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "aresetn"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained unit-stride workload, beats taken by the four banks per cycle
[[goal]]
figure = "bench_beats_per_cycle"
min = 1.7
