include = "signoff/lsu_top.limits.toml"
design = "designs/lsu_top.json"
patience = 4

# aclk is clk divided by two outside, with its rising edges on every other clk edge
related_clocks = [["aclk", "clk"]]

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

# Stitching drives each bank's scan_in pins from the top's chain segments. A bank reads
# scan_in only with scan_en high, so in the functional comparison the pins are held low
# on both netlists instead of compared.
[[inserted]]
hold = { scan_en = 0, "u_bank0/scan_in[0]" = 0, "u_bank0/scan_in[1]" = 0, "u_bank1/scan_in[0]" = 0, "u_bank1/scan_in[1]" = 0, "u_bank2/scan_in[0]" = 0, "u_bank2/scan_in[1]" = 0, "u_bank3/scan_in[0]" = 0, "u_bank3/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and the banks' scan_in pins are fed by the top's chain segments, read by a bank only in shift"

# inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["issue_base[0]", "issue_base[1]", "issue_stride[0]", "issue_stride[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "element addresses are word aligned, so base and stride bits 1:0 are ignored, as are AXI4-Lite address bits 1:0 and the prot inputs"

# the slave answers only OKAY and SLVERR
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "OKAY is 2'b00 and SLVERR 2'b10, so bit 0 of every response is 0"
