# Detailed routing on the global routes

source flow/lib/open.tcl
read_db $out_dir/5_1_grt.odb

set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set drc_report $out_dir/reports/5_route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $out_dir/logs/5_route_maze.log \
  -droute_end_iter 64 -verbose 1

# The router's own markers; the stage fails on any.
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route: $markers router violations"
if {$markers} {
  write_db $out_dir/5_route_failed.odb
  error "route: $markers violations left after detailed routing, see $drc_report"
}
write_db $out_dir/5_route.odb
