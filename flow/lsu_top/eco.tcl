# lsu_top ECO edits on the routed database, timed on its extracted parasitics
#
# The routed top of f3033c8 read 76 ps less setup slack after extraction than on global
# routes (+0.6 ps after the global routing stage's repair, -75.6 ps at sign-off), on the
# paths from the banks' disp_credit outputs into the steering read data registers, and its
# one tie-low net left 42 pins over the slew limit. Repair on global routes cannot see
# that gap, so the last repair runs here, on the extracted wires.

# Slew and capacitance, with the margin of the global routing stage
repair_design -slew_margin $slew_margin

# Setup, then hold at both corners. Nets that the edits make have no extracted wires
# until they are routed and extracted again, hence the setup margin (ps).
set eco_setup_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
