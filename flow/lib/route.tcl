# Detailed routing on the global routes

source flow/lib/open.tcl
source flow/$block/route.tcl
read_db $out_dir/5_1_grt.odb

set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set drc_report $out_dir/reports/5_route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $out_dir/logs/5_route_maze.log \
  -droute_end_iter $route_iterations -verbose 1

# The router's own markers. A database with markers is still written, so that the later
# stages and sign-off can run on it; sign-off's routing check fails on any marker, and
# the routing stage can be run again on this database to clear them.
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route: $markers router violations after $route_iterations iterations"
write_db $out_dir/5_route.odb
