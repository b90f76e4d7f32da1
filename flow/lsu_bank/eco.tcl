# lsu_bank ECO edits on the routed database

# The scan_en tree from placement has slow edges, which repair skipped while case analysis
# held scan_en at 0. Repair sees it with the case taken off.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# the last setup misses after extraction, and hold at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
