# lsu_top routing settings, read by the global and detailed routing stages

set route_adjustment 0.25
# setup WNS (ps) at the slow corner below which detailed routing does not start
set route_setup_limit -20

# Routing stops after this many iterations, with its markers in the database. The bank's
# first three iterations took 25 to 40 minutes each on 6 threads, and the top is about
# twice its size.
set route_iterations 3
