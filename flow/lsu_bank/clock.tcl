# lsu_bank clock tree settings, read by the clock tree stage

# RVT buffers, like the flops
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Clusters of up to 30 flops within 30 um. The default 20 gave leaves of 7 to 20 flops, a
# deeper tree and more hold buffers on the scan links. Leaves 60 um across had up to 40 ps
# of wire delay and 142 ps of slew at the far flops on global routes, over the 60 ps limit.
set clock_tree_options {-sink_clustering_enable -sink_clustering_size 30
  -sink_clustering_max_diameter 30 -repair_clock_nets}

# Clock gates are copied so that each drives at most this many flops, as a leaf would.
set clock_gate_group 30

# Leaves wider than this (half perimeter, um) are split in two after the tree is built.
set clock_leaf_span 50

# The store data buffer macros are taken off clk while the tree is built, then each clock
# pin gets a buffer beside the nearest leaf of the register tree. Left on, the builder gives
# them a macro tree of their own with a different latency from the flops.
set macro_clock_pins {rclk wclk}

# Hold is repaired to this margin (ps) over the SDC's 8 ps, because flat timing at the top
# reads hold inside the block a few ps worse than the block alone.
set hold_margin 10
