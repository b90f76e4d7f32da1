# lsu_top routing settings, read by the global and detailed routing stages

set route_adjustment 0.25
# Setup WNS (ps) at the slow corner below which detailed routing does not start. The
# bank's limit is -20 ps. At the top, global routes time the bank clock trunk early and
# the register tree late: on the global routing database of the clock-stage slew repair
# probe of 0a21ac7, the bank clk pins read 30 ps earlier and the register mean 15 ps later
# than on placement parasitics, so the L1 port paths into the banks, which count from the
# register mean and are captured at the bank pins, read -41 ps there against +2 ps
# (runs/release_0a21ac7.rst). Extraction of b76b95b put the pins 7.3 ps and the register
# mean 22.5 ps earlier than placement parasitics, so these paths read about 60 ps worse on
# global routes than routed. The limit takes 30 ps of that.
set route_setup_limit -50

# Repair on global routes keeps a setup margin (ps) for the gap to extraction, which was
# 48 ps in run F1. The slew margin and the ports whose case is taken off for repair are
# set in clock.tcl, since the clock stage repairs with them too.
set setup_margin 15

# Routing stops after this many iterations, with its markers in the database. In run F1
# the first iteration took 41 minutes on 8 threads and left 40,227 markers.
set route_iterations 12
