# A hand-off SDC must read on its own and time the final layout as the project's SDC does
#
#   BLOCK=lsu_bank BUILD_DIR=build/lsu_bank MODE=func CORNER=slow [SDC=file] \
#     PLATFORM_DIR=build/platform/asap7 openroad -exit -no_init scripts/check_handoff_sdc.tcl

source flow/lib/open.tcl
source flow/lib/handoff_sdc_slack.tcl
set mode $::env(MODE)
set base $out_dir/handoff/$block.$mode.$corner
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$base.sdc"}]

set handle [open $sdc_file]
set text [read $handle]
close $handle
foreach pattern {{^\s*source } reference_pin lsu_budget lsu_margins lsu_electrical at_mean_arrival} {
  if {[regexp -line -- $pattern $text line]} {
    puts "check-handoff-sdc: FAIL, $sdc_file needs more than itself: $line"
    exit 1
  }
}

read_db $out_dir/final.odb
if {[catch {read_constraints $sdc_file} message]} {
  puts "check-handoff-sdc: FAIL, $message"
  exit 1
}
set_rc
read_spef $out_dir/final.spef

set handle [open $base.slack]
set expected [read $handle]
close $handle
set found [worst_slacks]
set failed 0
dict for {key slack} $expected {
  set other [dict get $found $key]
  puts [format "check-handoff-sdc: %s %s %s, worst %s slack %.3f, with the project's SDC %.3f" \
    $block $mode $corner $key $other $slack]
  if {abs($other - $slack) > 0.5} {
    set failed 1
  }
}
if {$failed} {
  puts "check-handoff-sdc: FAIL, $sdc_file times $block otherwise than the project's SDC"
  exit 1
}
puts "check-handoff-sdc: PASS $sdc_file"
