include = "signoff/lsu_bank.limits.toml"
design = "designs/lsu_bank.json"

[files]
synth = "build/lsu_bank/synth.v"
odb = "build/lsu_bank/final.odb"
gds = "build/lsu_bank/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/lsu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lsu_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.v"]

# the top's memories, for the bench that tests the bank where it stands
[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x25"
model = ["sram/fakeram7_64x25.v"]

# Port budgets of the bank, derived from the top's (the plan, Timing budgets).
# They hold only while the top's tree clocks the bank's registers at the top's
# mean arrival, each bank clk pin reached early by the bank's own insertion delay.

# fabric side: the top's 590 ps plus its port buffer and the wire across the fabric strip
[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.630]
output_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# top side: 60% of the period is spent in the top's registers and wires
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# With 16 entries the top bit of the tag's entry field is always 0 (the plan, Operation,
# In the bank: tags are {write, entry[4:0], beat[1:0]} for up to 32 entries).
[[allow]]
what = "constant_output"
names = ["l1_req_tag[6]"]
reason = "LSU_ENTRIES is 16, so entry bit 4 of every L1 tag is 0; the port keeps the width for up to 32 entries"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# scan shift: the tester and the neighbours take 40% of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
