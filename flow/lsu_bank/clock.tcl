# lsu_bank clock tree settings, read by the clock tree stage

# RVT buffers, like the flops
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Clusters of up to 30 flops within 60 um: the default 20 gave leaves of 7 to 20 flops, a
# deeper tree and more hold buffers on the scan links.
set clock_tree_options {-sink_clustering_enable -sink_clustering_size 30
  -sink_clustering_max_diameter 60 -repair_clock_nets}

# The store data buffer macros are taken off clk while the tree is built, then each clock
# pin gets a buffer beside the nearest leaf of the register tree. Left on, the builder gives
# them a macro tree of their own with a different latency from the flops.
set macro_clock_pins {rclk wclk}

# Hold is repaired to this margin (ps) over the SDC's 8 ps, because flat timing at the top
# reads hold inside the block a few ps worse than the block alone.
set hold_margin 10
