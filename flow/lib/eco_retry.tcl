# A new routing pass of the ECO stage, in a session of its own, after the router stopped on
# broken nets or on a pin without an access point. The router checks each net's wires
# against its pins, and where a kept wire no longer reaches every pin it prints
# "checkConnectivity break, net NAME" and the process ends (the routed top of 3a09d8c,
# runs/release_3a09d8c.rst); on DRT-1231, flow/lib/eco_route.tcl writes the nets of the
# pin's cell. scripts/eco_route.sh collects those names into ECO_BROKEN_NETS (a file, one
# name a line); their wires are destroyed in the edited database, which is written again,
# and the routing pass starts over.

source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/summary.tcl
source flow/$block/clock.tcl
source flow/$block/route.tcl
read_db $out_dir/5_2_eco_edit.odb
set block_db [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
if {[info exists route_layer_adjustments]} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set_propagated_clock [all_clocks]

set handle [open $::env(ECO_BROKEN_NETS)]
set names [lsort -unique [split [string trim [read $handle]] "\n"]]
close $handle
if {[llength $names] == 0} {
  error "eco: no broken net named in $::env(ECO_BROKEN_NETS)"
}
set cleared 0
foreach name $names {
  set net [$block_db findNet $name]
  if {$net eq "NULL"} {
    error "eco: the router named $name, which is not a net of the edited database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: [llength $names] nets named by the last routing pass, $cleared of them had wires, now destroyed"
write_db $out_dir/5_2_eco_edit.odb
source flow/lib/eco_route.tcl
