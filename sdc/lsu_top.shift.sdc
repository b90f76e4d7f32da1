# lsu_top, scan shift mode
source [file join [file dirname [info script]] lsu_common.sdc]

# clk and aclk at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]

# Shift mode is scan_en high: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

lsu_margins {fakeram_256x128 fakeram7_256x32 fakeram7_64x25}
lsu_electrical {clk aclk}

# tester and neighbours, 40% of the shift period outside
lsu_budget clk 4000 {scan_in* scan_out*}
lsu_budget clk 4000 {issue_* rf_* refetch_* rst_n tlb_* l1_*}
lsu_budget aclk 4000 {axi_* aresetn}

# Tag bit 6 is entry[4], always 0 while LSU_ENTRIES is 16, so each bank drives it from a tie
# and its timing view has no arc to the pin. Holding it at 0 makes l1_<n>_req_tag[6] a
# constant port instead of an unconstrained endpoint.
set_case_analysis 0 [get_pins {u_bank*/l1_req_tag[6]}]
