# lsu_top routing settings, read by the global and detailed routing stages

set route_adjustment 0.25
# setup WNS (ps) at the slow corner below which detailed routing does not start
set route_setup_limit -20

# Routing stops after this many iterations, with its markers in the database. In run F1
# the first iteration took 41 minutes on 8 threads and left 40,227 markers, and the second
# ran at half that pace, so the top stops after the first to reach sign-off in one session.
set route_iterations 0
