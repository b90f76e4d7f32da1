# Placement: global placement, high-fanout trees, repair, detailed placement

source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/fanout.tcl
read_db $out_dir/2_floorplan.odb
read_constraints $sdc_func
set_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# global placement
set timing_driven [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $place_density -pad_left 1 -pad_right 1
global_connect
check_constraints
check_macros $macro_orientations
check_supplies 0
write_db $out_dir/3_1_global_place.odb
if {[info exists ::env(STOP_AFTER_GLOBAL_PLACE)]} {
  exit
}

# Timing-driven placement keeps the resizer's buffers, and those chain scan_en and rst_n
# through dozens of stages. They are removed before the trees are built.
remove_buffers
tie_scan_inputs 32 $tie_low
buffer_ports -inputs -outputs
build_fanout_trees 64 32 8 BUFx12f_ASAP7_75t_R
global_connect

# electrical and setup repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 50
report_design_area

# detailed placement
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

write_db $out_dir/3_place.odb
