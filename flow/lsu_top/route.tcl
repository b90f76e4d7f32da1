# lsu_top detailed routing settings, read by the routing stage

set route_iterations 64
