# lsu_top clock tree settings, read by the clock tree stage
#
# This file holds no commands yet: the flow stops at placement. The tree will balance the
# banks' registers, not their clk pins, so each bank clk pin is reached early by the
# bank's own insertion delay from its Liberty view. The SRAMs are hung on the register
# tree, and aclk gets its own tree aligned to clk.
