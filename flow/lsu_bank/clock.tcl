# lsu_bank clock tree settings, read by the clock tree stage
#
# This file holds no commands yet: the flow stops at placement. The tree will be built
# from clk on RVT buffers, with the clock wire estimated on M5, and the two store data
# buffer macros hung on the register tree rather than on a separate macro tree.
