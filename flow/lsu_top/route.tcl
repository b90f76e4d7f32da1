# lsu_top routing settings, read by the global and detailed routing stages

set route_adjustment 0.25
# setup WNS (ps) at the slow corner below which detailed routing does not start
set route_setup_limit -20

set route_iterations 64
