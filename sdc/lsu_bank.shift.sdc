# lsu_bank, scan shift mode
source [file join [file dirname [info script]] lsu_common.sdc]

# clk at the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# Shift mode is scan_en high: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

lsu_margins {fakeregfile_128x64}
lsu_electrical {clk}

# tester and neighbours, 40% of the shift period outside
lsu_budget clk 4000 {scan_in* scan_out*}
lsu_budget clk 4000 {l1_*}
lsu_budget clk 4000 {disp_* ret_* fault_* checked_seq credit_* drain_* werr_*}
lsu_budget clk 4000 {squash_* head_seq base_seq sent_seq rst_n}
