# ECO on the routed database: the block's edits, then legalization and a routing pass that
# reroutes only the nets the edits touched and the nets of the router's remaining markers

source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/summary.tcl
source flow/$block/clock.tcl
source flow/$block/route.tcl
read_db $out_dir/5_route.odb
set block_db [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_2_eco_before.spef
foreach name $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $name $out_dir/5_2_eco_before.spef
  } else {
    read_spef $out_dir/5_2_eco_before.spef
  }
}
set_propagated_clock [all_clocks]
stage_summary 5_2_eco_before

# Where every cell stands, and which nets carry a marker
set before [dict create]
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set marked {}
set drc_report $out_dir/reports/5_route_drc.rpt
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend marked $name
        }
      }
    }
  }
  close $handle
}

global_route -start_incremental
source flow/$block/eco.tcl
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect

# Nets of moved, resized or new cells lose their wires, and so do the marked ones.
set touched [dict create]
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [lsort -unique $marked] {
  set net [$block_db findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again, [llength [lsort -unique $marked]] of them with markers"
global_route -end_incremental

set drc_report $out_dir/reports/5_2_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco: $markers router violations after the ECO"
write_db $out_dir/5_2_eco.odb
