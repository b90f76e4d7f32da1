# lsu_bank: block settings read by every stage

set design lsu_bank

# synthesis
set rtl_files [concat rtl/lsu_bank.v [lsort [glob -nocomplain rtl/bank_*.v]] \
  rtl/lsu_sram_128x64.v rtl/lsu_clock_gate.v]
set black_boxes {}
set macro_masters {fakeregfile_128x64}
set child_masters {}

# constraints
set sdc_func sdc/lsu_bank.func.sdc
set sdc_shift sdc/lsu_bank.shift.sdc

# floorplan
set utilization 0.56
# Routed cells over synthesized cells: 6,047 um2 with taps against 5,103 um2 in bank run 11,
# whose core was sized without it and routed at 63.2%.
set routed_growth 1.185
set aspect_ratio 0.54
set core_margin 2.16
set macro_halo 2.0
set macro_orientations {R0 MY}
set sdb_west *u_low*

# placement
set place_density 0.65
set place_timing_driven 1

# routing
set min_route_layer M2
set max_route_layer M6
set route_adjustment 0.25
# setup WNS (ps) at the slow corner below which detailed routing does not start
set route_setup_limit -20
