# Static SDC of one level, mode and corner for chip integration, from the final database
#
# The project's SDC counts each port budget from the clock arrival at a reference register
# of this layout. Here every such delay is written as a plain number from the clock port,
# at this corner, so that another timer reads the file with nothing else.

source flow/lib/open.tcl
set mode $::env(MODE)
set sdc_file [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
set handoff_dir $out_dir/handoff
file mkdir $handoff_dir

read_db $out_dir/final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_rc
read_spef $out_dir/final.spef
set_propagated_clock [all_clocks]

source flow/lib/handoff_sdc_slack.tcl

set raw $handoff_dir/$block.$mode.$corner.raw.sdc
write_sdc -no_timestamp $raw

# Rising clock arrival at a reference pin, late for a -max delay and early for a -min one,
# which is how the timer applies the pin. An input delay adds it and an output delay
# subtracts it.
proc reference_arrival {name side} {
  set pin [get_pins $name]
  tee -quiet -variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "handoff_sdc: no rising clock arrival at $name"
  }
  return [expr {$side eq "early" ? $early : $late}]
}

set input [open $raw]
set lines [split [read $input] "\n"]
close $input
set output [open $handoff_dir/$block.$mode.$corner.sdc w]
puts $output "# $block, $mode mode, $corner corner: written by flow/lib/handoff_sdc.tcl from the final"
puts $output "# database. Port delays count from the clock port, with this corner's clock arrival at"
puts $output "# the block's reference register folded in, and clocks are propagated."
set replaced 0
foreach line $lines {
  if {[regexp {^(set_(?:input|output)_delay) ([-0-9.e]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
         $line -> command delay before pin after]} {
    set side [expr {[string match "* -min *" " $before $after "] ? "early" : "late"}]
    if {$command eq "set_input_delay"} {
      set total [expr {$delay + [reference_arrival $pin $side]}]
    } else {
      set total [expr {$delay - [reference_arrival $pin $side]}]
    }
    set line [format "%s %.3f %s%s" $command $total $before $after]
    incr replaced
  }
  if {[regexp {reference_pin|^source } $line]} {
    error "handoff_sdc: line left unresolved: $line"
  }
  puts $output $line
}
close $output
file delete $raw
puts "handoff_sdc: $replaced port delays resolved at $corner"

set handle [open $handoff_dir/$block.$mode.$corner.slack w]
puts $handle [worst_slacks]
close $handle
