# lsu_bank routing settings, read by the global and detailed routing stages

# The scan_en tree from placement reached 599 ps of slew at the slow corner after
# extraction in bank run 10, because repair skipped the net that case analysis holds at 0.
set case_repair_ports {scan_en}

# Run 10 met setup on global-route parasitics and missed it by 11.8 ps after extraction, so
# repair on global routes keeps this margin (ps).
set setup_margin 15

# Repair on global routes aims this far (%) below the slew limit, for the 297 pins that
# extraction put over it at SS in bank run 11.
set slew_margin 25

# Routing stops after this many iterations. Each of the first three took 25 to 40 minutes,
# and the markers fell from 18,000 to 2,300 over them and to 8 after five in run 10.
set route_iterations 8
