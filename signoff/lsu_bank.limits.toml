# Funicular-LSU load-store queue bank, the hardened partition placed four times

kind = "block"
kit = "asap7"

# twice the planned 23,000 cells of one bank
cells = 46000

# the bank's share of the 2.5% static IR limit; the top takes 1.5%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# store data buffer, 3 mW per 128x64 macro
[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
