# lsu_top clock tree settings, read by the clock tree stage

# RVT buffers and clusters as in the bank
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_tree_options {-sink_clustering_enable -sink_clustering_size 30
  -sink_clustering_max_diameter 30 -repair_clock_nets}

# Clock gates copied per group of 30 flops, and leaves wider than 50 um split, as in the
# bank. Without them the top's gated nets, up to 256 flops over 200 um, got H-trees four
# levels deep, and its registers sat near 690 ps at the slow corner.
set clock_gate_group 30
set clock_leaf_span 50

# A parent net that takes this many leaf copies is split in two (flow/lsu_top/tree.tcl). On
# a trial of the clock stage of 3a09d8c, five parents were split, the latest register at FF
# came 17.7 ps earlier, and setup after the stage's repair read -7.1 ps at SS against
# -75.0 ps (runs/top_hold_buffers.rst).
set clock_copy_limit 3

# The SRAMs come off clk for the build and are hung on the register tree afterwards, as in
# the bank. The banks come off too, and flow/lsu_top/tree.tcl gives them a trunk of their
# own. Only leaves of clk's own tree may clock an SRAM, never one of aclk's.
set clock_ports {clk aclk}
set macro_clock_pins {clk}
set macro_clock_port clk
set trunk_masters {lsu_bank}

# Bank insertion, from the bank's clk pin to the mean of its registers (ps), by corner.
# Empty takes the midpoint of the clock tree paths in the bank's Liberty view. That can sit
# 10 ps off the mean: 373 against 362 ps at the slow corner in bank run 9.
set bank_insertion [expr {[info exists ::env(BANK_INSERTION)] ? $::env(BANK_INSERTION) : {}}]

# History macros clocked this far (ps) ahead of the register mean, for hold on their
# write data from the register-file pins (flow/lsu_top/tree.tcl)
set macro_advance_masters {fakeram_256x128 fakeram7_256x32}
set macro_advance 60.0

# Trunk from the clk port to the bank clk pins, a repeater at most this far apart (um)
set trunk_buffer BUFx12_ASAP7_75t_R
set trunk_span 70.0

# Trunk wires at five times the minimum width on M4 to M7, at double spacing. Each layer
# allows only the widths of its width table, so the double width that stood here broke the
# width and bend rules (34 router markers and M4 to M6 DRC on the clean build of f3033c8).
set trunk_rule_width {Pad *1 M1 *1 M2 *1 M3 *1 M4 0.12 M5 0.12 M6 0.16 M7 0.16 M8 *1 M9 *1}
set trunk_rule_spacing {*2}

# Bank clk pins later on extracted routes than estimated here, less the register mean's own
# shift (ps), so that the banks are balanced to where their routed trunk will put them. On
# the clean build of b76b95b the pins came 7.3 ps earlier than this stage's estimate at slow
# and 6.1 ps later at fast, while the register mean came 22.5 ps and 11.9 ps earlier: the
# wide trunk extracts close to its estimate, the register tree faster. With the -25.0 and
# -28.5 ps that global routes had suggested, the banks' registers ended 39 to 47 ps after
# the top's at both corners (setup -51.6 ps from u_bank0/werr_valid, hold -17.1 ps into
# u_bank2 at FF, runs/release_b76b95b.rst).
set trunk_route_allowance {slow 15.2 fast 18.0}

# Delay chains line the trees up: in the trunk or ahead of clk's register tree, so that
# the banks' registers meet the top's, and ahead of aclk's tree to meet clk's. The chain's
# first buffer may take a trim size, to set the delay within a few ps.
set delay_buffer BUFx4_ASAP7_75t_R
set delay_trims {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R}

# Legalization may move cells far. Global placement leaves logic in the 5 um channels
# between the banks, and the tree's buffers there failed detailed placement (DPL-0036)
# within the default reach.
set detailed_placement_options {-max_displacement {2000 400}}

# Hold is repaired to this margin (ps) over the SDC's 8 ps. At 10 ps, 4,013 of the 9,303
# hold buffers of 3a09d8c lay on scan links, which the 4 ps trial repaired with 5,349 in
# all and 13 ps more setup after the stage (runs/top_hold_buffers.rst). The ECO stage
# repairs hold again on extracted wires at both corners.
set hold_margin 4

# The scan_en tree, held by case analysis, reached 1.83 ns of slew in run F1, since repair
# skipped it, so repair takes the case off these ports in the clock and global routing
# stages. Slew repair keeps a margin (%) below the Liberty limit, as in the bank.
set case_repair_ports {scan_en}
set slew_margin 25
