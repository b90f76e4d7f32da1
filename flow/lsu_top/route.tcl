# lsu_top routing settings, read by the global and detailed routing stages

set route_adjustment 0.25
# setup WNS (ps) at the slow corner below which detailed routing does not start
set route_setup_limit -20

# The scan_en tree, held by case analysis, reached 1.83 ns of slew in run F1, since repair
# skipped it.
set case_repair_ports {scan_en}

# Repair on global routes keeps these margins: setup (ps) for the gap to extraction, which
# was 48 ps in run F1, and slew (%) as in the bank.
set setup_margin 15
set slew_margin 25

# Routing stops after this many iterations, with its markers in the database. In run F1
# the first iteration took 41 minutes on 8 threads and left 40,227 markers.
set route_iterations 12
