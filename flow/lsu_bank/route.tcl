# lsu_bank detailed routing settings, read by the routing stage

# Routing stops after this many iterations. Each took 25 to 40 minutes here, and the
# markers fell from 18,000 to 2,300 over the first three.
set route_iterations 4
