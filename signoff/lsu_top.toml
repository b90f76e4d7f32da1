include = "signoff/lsu_top.limits.toml"
design = "designs/lsu_top.json"
patience = 4

[files]
synth = "build/lsu_top/synth.v"
odb = "build/lsu_top/final.odb"
gds = "build/lsu_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/lsu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lsu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x25"
model = ["sram/fakeram7_64x25.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.v"]

# the hardened bank, from its own run
[[macro]]
name = "lsu_bank"
lef = "build/lsu_bank/views/lsu_bank.lef"
gds = "build/lsu_bank/final.gds"
lib = { slow = "build/lsu_bank/views/lsu_bank_slow.lib", typical = "build/lsu_bank/views/lsu_bank_typical.lib", fast = "build/lsu_bank/views/lsu_bank_fast.lib" }

# clocks and the scan ports in functional mode, on the west and south edges
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "aclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift: the tester and the neighbours take 40% of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the lockup latch between the aclk segment and the clk flops of scan chain 7
[[allow]]
what = "latch"
names = ["scan_lockup_aclk"]
reason = "a scan chain crosses from aclk to clk flops once, behind a lockup latch"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
