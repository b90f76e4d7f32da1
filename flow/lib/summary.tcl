# Stage figures at every loaded corner, written to reports/STAGE_summary.txt

proc stage_summary {stage} {
  global out_dir corners
  set lines {}

  # slack by corner
  foreach name $corners {
    set scene [sta::find_scene $name]
    lappend lines [format "%-6s setup wns %8.1f tns %11.1f   hold wns %7.1f tns %9.1f ps" $name \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }

  # clock latency and skew at the registers, by corner
  foreach name $corners {
    tee -quiet -variable latency [list report_clock_latency -clocks clk -scenes $name -digits 1]
    tee -quiet -variable skew [list report_clock_skew -setup -scenes $name -digits 1]
    lappend lines "$name clock, registers at a mean of [format %.1f [mean_clock_arrival clk $name]] ps"
    foreach line [split [string trim "$latency\n$skew"] "\n"] {
      if {[string trim $line] ne ""} {
        lappend lines "  $line"
      }
    }
  }

  # cells and area; utilization counts taps and macros, as sign-off does
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set used_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      continue
    }
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  lappend lines [format "cells %d, cell area %.0f um2, utilization %.1f%%" $cells $cell_area \
    [expr {100.0 * $used_area / $core_area}]]

  set handle [open $out_dir/reports/${stage}_summary.txt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}
