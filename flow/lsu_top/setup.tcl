# lsu_top: block settings read by every stage

set design lsu_top

# Synthesis. The bank's sources are parsed for its ports only, since it is a black box here.
set rtl_files [concat [lsort [glob -nocomplain rtl/lsu_*.v]] [lsort [glob -nocomplain rtl/bank_*.v]]]
set black_boxes {lsu_bank}
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x25}
set child_masters {fakeregfile_128x64}
# ABC times only the logic between flops, so its target is the 1176 ps period less the
# flop's clock-to-output (about 100 ps at SS), its setup (about 40 ps) and the 35 ps
# uncertainty. It changes sizes and flavours, not the cells that ABC maps.
set abc_delay 1000

# constraints
set sdc_func sdc/lsu_top.func.sdc
set sdc_shift sdc/lsu_top.shift.sdc

# floorplan
set utilization 0.56
# Routed cells over synthesized cells in the strip: 11,793 um2 after global routing in top
# run F1 against 9,053 um2 synthesized, 1.30, and taps on top. Sized without it, the strip
# held about 64% and the router left 41,537 markers after its first iteration.
set routed_growth 1.32
set core_margin 2.16
set macro_halo 2.0
set macro_orientations {R0}
set bank_channel 5.0
# M8 and M9 strap pitch (um), one VDD and one VSS strap each
set upper_strap_pitch 10.8

# placement
# The blockages of the fabric strip and the bank channels leave global placement the
# strip west of the column alone, where the padded cells fill about 52% of the rows. A
# density close to that spreads them over the whole strip.
set place_density 0.60
# Timing-driven placement spent over 15 minutes in its first repair of the top's
# 52,700 nets without finishing, so the top is placed for wire length and repaired after
# the fanout trees.
set place_timing_driven 0

# routing
set min_route_layer M2
set max_route_layer M7
