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

# Hold is repaired here to a small margin (ps), not to the clock stage's 10 ps. Only the
# new buffers' own short nets are timed on estimates, and every endpoint under 10 ps got a
# buffer in the trial on the routed b58af8a top (945 of them, 82 endpoints failing), each
# one more net to route again.
set eco_hold_margin 3

# Hold into the banks read 11.3 ps worse in flat timing than through the bank's Liberty
# view on the routed b58af8a top at FF (disp_data[432]_reg into u_bank3: -3.6 ps flat,
# +7.7 ps here). The view's hold arcs hold the bank's own clock tree as a fixed delay,
# which flat timing derates. Those checks are repaired with 12 ps more uncertainty, which
# is then taken off again.
set bank_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == lsu_bank"] -filter "lib_pin_name == clk"]
set_clock_uncertainty -hold 20 $bank_clock_pins
repair_timing -hold -hold_margin $eco_hold_margin
unset_clock_uncertainty -hold $bank_clock_pins
