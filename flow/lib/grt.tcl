# Global routing, then repair on its parasitics at both corners

source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/summary.tcl
source flow/$block/clock.tcl
source flow/$block/route.tcl
read_db $out_dir/4_cts.odb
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
if {![info exists detailed_placement_options]} {
  set detailed_placement_options {}
}

# Global routing must end without overflow; global_route stops with an error if it can't.
set congestion $out_dir/reports/5_1_congestion.rpt
pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
stage_summary 5_1_grt_before_repair

# Repair, then route the moved cells again, in rounds. Repaired nets are timed on estimated
# wires until they are routed, and the first round's legalization and reroute cost 70 ps of
# setup and 30 ps of hold, so repair runs again on the new routes.
# Case analysis holds ports such as scan_en in the functional SDC, and repair skips the nets
# it holds. Their fanout trees are repaired with the case taken off.
# Extraction read up to 53% more slew than global routes on some nets in bank run 11 (297
# pins over the limit at SS), so repair here aims a margin below the Liberty limit.
if {![info exists slew_margin]} {
  set slew_margin 0
}
if {[info exists case_repair_ports]} {
  unset_case_analysis [get_ports $case_repair_ports]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports $case_repair_ports]
}
if {![info exists setup_margin]} {
  set setup_margin 0
}

repair_design -slew_margin $slew_margin
set_placement_padding -global -left 1 -right 1
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  global_route -start_incremental
  detailed_placement {*}$detailed_placement_options
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  puts [format "grt: round %d, setup WNS %.1f ps, hold WNS %.1f ps" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    break
  }
}
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
stage_summary 5_1_grt

# Detailed routing starts only with setup nearly met, since the router will not mend it.
set limit [expr {[info exists ::env(ROUTE_SETUP_LIMIT)] ? $::env(ROUTE_SETUP_LIMIT) : $route_setup_limit}]
set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$worst < $limit} {
  write_db $out_dir/5_1_grt_failed.odb
  error [format "grt: setup WNS %.1f ps is below the %.1f ps allowed before detailed routing" $worst $limit]
}
write_db $out_dir/5_1_grt.odb
