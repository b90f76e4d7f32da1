# lsu_bank, functional mode
source [file join [file dirname [info script]] lsu_common.sdc]

# clk
create_clock -name clk -period 1176 [get_ports clk]

lsu_margins {fakeregfile_128x64}
lsu_electrical {clk}

# L1 fabric, east: the top's 590 ps plus its port buffer and the wire across the fabric strip
lsu_budget clk 630 {l1_*}

# Top side, west: the top spends 60% of the period in its own registers and wires.
lsu_budget clk 706 {disp_* ret_* fault_* checked_seq credit_* drain_* werr_*}

# The top's oldest-select and return-slot paths start at these outputs and missed setup by
# 96 and 75 ps in top run F1, with 208 ps from the bank's mean register clock to its pins.
# They get the registers' clock-to-output plus an output buffer, so that those registers
# are placed at the pins.
lsu_budget clk 980 {fault_valid fault_seq ret_valid ret_seq}
lsu_budget clk 706 {squash_* head_seq base_seq sent_seq}
lsu_budget clk 706 {rst_n}

# Functional mode holds scan_en low. Shift paths are timed in the shift mode's SDC, so the
# enable's own tree across the die is not held to a functional cycle.
set_case_analysis 0 [get_ports scan_en]
lsu_budget clk 706 {scan_in* scan_out*}
