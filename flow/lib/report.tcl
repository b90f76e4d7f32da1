# Timing, area and Vt report of a stage database at one corner, placement parasitics

source flow/lib/open.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $out_dir/$stage.odb
read_constraints $sdc_func
set_rc
estimate_parasitics -placement
set report $out_dir/reports/${stage}_$corner.rpt
set handle [open $report w]

# Path classes. Macros are the SRAMs and any hardened block; registers exclude them.
set macro_cells {}
foreach master [concat $macro_masters $black_boxes] {
  set macro_cells [concat $macro_cells [get_cells -quiet -filter "ref_name == $master"]]
}
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[get_property $cell ref_name] ni [concat $macro_masters $black_boxes]} {
    lappend flops $cell
  }
}
set inputs [all_inputs -no_clocks]
set class_from [dict create \
  reg_to_reg [list -from $flops -to $flops] \
  input_to_reg [list -from $inputs -to $flops] \
  reg_to_output [list -from $flops -to [all_outputs]] \
  input_to_output [list -from $inputs -to [all_outputs]]]
if {[llength $macro_cells]} {
  dict set class_from macro_to_reg [list -from $macro_cells -to $flops]
  dict set class_from reg_to_macro [list -from $flops -to $macro_cells]
  dict set class_from input_to_macro [list -from $inputs -to $macro_cells]
  dict set class_from macro_to_output [list -from $macro_cells -to [all_outputs]]
}

# register to register within each unit, by the first part of the flattened name
set units {}
foreach flop $flops {
  if {[regexp {^([^.]+)\.} [get_full_name $flop] -> unit]} {
    dict lappend units $unit $flop
  }
}
dict for {unit members} $units {
  dict set class_from "within $unit" [list -from $members -to $members]
}

puts $handle "stage $stage, corner $corner, estimated placement parasitics"
puts $handle ""
puts $handle [format "%-24s %10s %s" class "wns (ps)" "worst end"]
dict for {class args} $class_from {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $handle [format "%-24s %10s" $class none]
    continue
  }
  set path [lindex $paths 0]
  puts $handle [format "%-24s %10.1f %s <- %s" $class [expr {1e12 * [$path slack]}] \
    [get_full_name [$path pin]] [get_full_name [[[$path path] start_path] pin]]]
}
puts $handle ""
puts $handle [format "setup wns %.1f ps, tns %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $handle [format "hold wns %.1f ps, tns %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]

# every failing endpoint, worst first, with its startpoint
puts $handle ""
puts $handle "failing endpoints"
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  puts $handle [format "  %8.1f  %s <- %s" [expr {1e12 * [$path slack]}] \
    [get_full_name [$path pin]] [get_full_name [[[$path path] start_path] pin]]]
}
close $handle

# worst paths of each class in full
foreach class {reg_to_reg input_to_reg reg_to_output macro_to_reg reg_to_macro input_to_macro} {
  if {![dict exists $class_from $class]} {
    continue
  }
  set args [dict get $class_from $class]
  report_checks {*}$args -path_delay max -group_path_count 5 -format end >> $report
  report_checks {*}$args -path_delay max -fields {fanout capacitance slew} >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

# cells, area and threshold flavours
set counts [dict create R 0 L 0 SL 0 other 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set handle [open $report a]
puts $handle ""
puts $handle "cells $cells (taps and macros excluded)"
dict for {vt count} $counts {
  puts $handle [format "  %-5s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $handle
report_design_area
set handle [open $report]
puts [join [lrange [split [read $handle] "\n"] 0 12] "\n"]
close $handle
