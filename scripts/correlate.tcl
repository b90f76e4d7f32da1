# Endpoint timing of one stage's database, one line an endpoint, for comparing the global
# routing stage's estimate with the extracted wires (scripts/correlate.py).
#
#   BLOCK=lsu_top BUILD_DIR=build/lsu_top STAGE=5_1_grt CORNERS="slow fast" OUT=grt.tsv \
#     PLATFORM_DIR=build/platform/asap7 openroad -exit -no_init scripts/correlate.tcl
#
# STAGE 5_1_grt estimates parasitics on the global routes that the database holds, as the
# global routing stage does (a fresh global route of the bank of b76b95b read 27 ps less
# setup slack than the stage's own routes, so it is not used), and 3_place, 3_scan and
# 4_cts estimate them on placement. Any other stage reads its SPEF (final.spef for final). Each line: corner, check, endpoint, start point, slack, data
# arrival at the endpoint, arrival at the start point (launch clock and clock-to-output, or
# the input delay), capture clock delay (ps).

source flow/lib/open.tcl
set stage $::env(STAGE)
read_db $out_dir/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_rc
if {$stage eq "5_1_grt"} {
  if {![grt::have_routes]} {
    error "correlate: $out_dir/$stage.odb holds no global routes"
  }
  estimate_parasitics -global_routing
  set parasitics "global routes, estimated"
} elseif {$stage in {3_place 3_scan 4_cts}} {
  estimate_parasitics -placement
  set parasitics "placement, estimated"
} else {
  set spef $out_dir/$stage.spef
  if {![file exists $spef]} {
    error "correlate: $spef is missing"
  }
  foreach name $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $name] : {}}] $spef
  }
  set parasitics "extracted, $spef"
}
set_propagated_clock [all_clocks]

set handle [open $::env(OUT) w]
puts $handle "# $design stage $stage, $parasitics"
set count 0
foreach name $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
  foreach {check delay} {setup max hold min} {
    foreach path_end [find_timing_paths {*}$scope -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 1e30] {
      set start_path [[$path_end path] start_path]
      set start [get_full_name [$start_path pin]]
      puts $handle [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $name $check \
        [get_full_name [$path_end pin]] $start [expr {1e12 * [$path_end slack]}] \
        [expr {1e12 * [$path_end data_arrival_time]}] [expr {1e12 * [$start_path arrival]}] \
        [expr {1e12 * [$path_end target_clk_delay]}]]
      incr count
    }
  }
}
close $handle
puts "correlate: $count endpoints written to $::env(OUT)"
