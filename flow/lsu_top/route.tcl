# lsu_top routing settings, read by the global and detailed routing stages

set route_adjustment 0.25
# setup WNS (ps) at the slow corner below which detailed routing does not start
set route_setup_limit -20

# Repair on global routes keeps a setup margin (ps) for the gap to extraction, which was
# 48 ps in run F1. The slew margin and the ports whose case is taken off for repair are
# set in clock.tcl, since the clock stage repairs with them too.
set setup_margin 15

# Routing stops after this many iterations, with its markers in the database. In run F1
# the first iteration took 41 minutes on 8 threads and left 40,227 markers.
set route_iterations 12
