# Routing pass of the ECO stage over the edited database (flow/lib/eco.tcl), then the
# routed result's extraction and figures. Sourced by flow/lib/eco.tcl, and by
# flow/lib/eco_retry.tcl when a routing pass stopped with a broken net.

# The router can stop with DRT-1231 (a pin without an access point) on a pin of a net that
# the edits did not touch. The nets on that pin's cell are then written to
# 5_2_eco_access.txt and the session ends, and scripts/eco_route.sh starts a new pass in a
# new session (flow/lib/eco_retry.tcl) in which those nets lose their wires too. A second
# detailed_route call in the same session routes the whole block again: on the routed top of
# 51da0bc it read 37,085 markers after its first iteration, where the first call, with the
# kept wires, read 9,945 (runs/release_51da0bc_eco.rst).
set drc_report $out_dir/reports/5_2_eco_drc.rpt
set route_log $out_dir/logs/5_2_eco_route.log
set access_file $out_dir/5_2_eco_access.txt
if {[catch {tee -file $route_log [list detailed_route -output_drc $drc_report \
  -droute_end_iter $route_iterations -verbose 1]} message]} {
  if {$message ne "DRT-1231"} {
    error "eco: detailed routing stopped with $message"
  }
  set handle [open $route_log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have} [read $handle]]
  close $handle
  set names {}
  foreach {line pin} $pins {
    set inst [$block_db findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $pin, whose cell is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  if {[llength $names] == 0} {
    error "eco: detailed routing stopped with DRT-1231 on no pin named in $route_log"
  }
  set handle [open $access_file a]
  puts $handle [join [lsort -unique $names] "\n"]
  close $handle
  error "eco: detailed routing stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins, whose cells' nets are in $access_file"
}
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco: $markers router violations after the ECO"
write_db $out_dir/5_2_eco.odb

# Slack on the routed result, extracted again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_2_eco.spef
foreach name $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $name $out_dir/5_2_eco.spef
  } else {
    read_spef $out_dir/5_2_eco.spef
  }
}
stage_summary 5_2_eco
