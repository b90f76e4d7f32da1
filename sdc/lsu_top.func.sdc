# lsu_top, functional mode
source [file join [file dirname [info script]] lsu_common.sdc]

# clk
create_clock -name clk -period 1176 [get_ports clk]

# aclk is clk divided by two outside the LSU, rising with every other edge of clk. It
# gets its own create_clock with aligned edges, so clk to aclk crossings are timed as
# synchronous paths of one clk period.
create_clock -name aclk -period 2352 -waveform {0 1176} [get_ports aclk]

lsu_margins {fakeram_256x128 fakeram7_256x32 fakeram7_64x25}
lsu_electrical {clk aclk}

# issue link, register file, refetch and the core reset, west
lsu_budget clk 470 {issue_* rf_* refetch_* rst_n}

# TLB, north
lsu_budget clk 530 {tlb_*}

# L1 fabric, east
lsu_budget clk 590 {l1_*}

# Tag bit 6 is entry[4], always 0 while LSU_ENTRIES is 16, so each bank drives it from a tie
# and its timing view has no arc to the pin. Holding it at 0 makes l1_<n>_req_tag[6] a
# constant port instead of an unconstrained endpoint.
set_case_analysis 0 [get_pins {u_bank*/l1_req_tag[6]}]

# AXI4-Lite and its reset, north
lsu_budget aclk 940 {axi_* aresetn}

# Functional mode holds scan_en low. Shift paths are timed in the shift mode's SDC, so the
# enable's own tree across the die is not held to a functional cycle.
set_case_analysis 0 [get_ports scan_en]
lsu_budget clk 470 {scan_in* scan_out*}
