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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
