# Flat timing of one mode at one corner in sta, run by check_flat_timing.sh

proc fail {text} {
  puts "flat_timing: FAIL, $text"
  exit 1
}
proc need {file} {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}
proc read_or_fail {args} {
  if {[catch {uplevel 1 $args} message]} {
    fail "[lindex $args 0] [lindex $args end]: $message"
  }
}
foreach name {FLAT_TOP FLAT_BLOCK FLAT_INSTANCES FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BLOCK_NETLIST
    FLAT_BLOCK_SPEF FLAT_MODE FLAT_SDC FLAT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set instances $::env(FLAT_INSTANCES)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# views of one corner
source flow/lib/platform.tcl
if {$corner ni {slow typical fast}} {
  fail "unknown corner $corner"
}
# The platform's suppressions are written for OpenROAD.
proc suppress_message {tool id} {
  suppress_msg $id
}
need $platform_dir/liberty_suppressions.tcl
source $platform_dir/liberty_suppressions.tcl

# Masters read from Liberty, and those of them that sit inside the block. The top's SDC
# derates only its own macros, so the block's SRAMs get their 10% here.
if {[info exists ::env(FLAT_MACROS)]} {
  set macros $::env(FLAT_MACROS)
  set block_macros [expr {[info exists ::env(FLAT_BLOCK_MACROS)] ? $::env(FLAT_BLOCK_MACROS) : {}}]
} else {
  need flow/$top/setup.tcl
  source flow/$top/setup.tcl
  set macros [concat $macro_masters $child_masters]
  set block_macros $child_masters
}
foreach lib [cell_libs $corner] {
  need $lib
  read_or_fail read_liberty $lib
}
foreach master $macros {
  need [macro_lib $master]
  read_or_fail read_liberty [macro_lib $master]
}

# netlists: the block's first, so that the top links its instances to it
need $::env(FLAT_BLOCK_NETLIST)
need $::env(FLAT_TOP_NETLIST)
read_or_fail read_verilog $::env(FLAT_BLOCK_NETLIST)
read_or_fail read_verilog $::env(FLAT_TOP_NETLIST)
read_or_fail link_design $top

# Every copy of the block is listed, and each holds cells from the block's netlist.
set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == $block" *] {get_full_name $cell}]]
if {$copies ne [lsort $instances]} {
  fail "the top holds {$copies} of $block, expected {$instances}"
}
foreach instance $instances {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    fail "$instance has no cells, so $block was not read from its netlist"
  }
}

# Parasitics: the top's, then each copy's under its path
need $::env(FLAT_TOP_SPEF)
need $::env(FLAT_BLOCK_SPEF)
read_or_fail read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_or_fail read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# Constraints of the mode, on the built tree. The SDC must set its port loads before
# anything is timed, and the SPEF files are not read again after it: a second read of the
# top's cuts its nets off from the copies', and a second read of all of them adds their
# capacitance twice on the nets that cross into a copy.
need $::env(FLAT_SDC)
set ::clock_tree_built 1
read_or_fail read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach master $block_macros {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells] == 0} {
    fail "no Liberty cell $master to derate"
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

# A net that the SPEF files leave out is timed without wires. Drivers with no load (unused
# inputs and SRAM outputs, the tree's dummy loads) have no wire to extract and do not count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.} \
    $annotation -> unannotated listed partial]} {
  fail "no parasitic annotation report"
}
set missing {}
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "unannotated driver $name is not in the netlist"
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  if {[$edges has_next]} {
    lappend missing $name
  }
  $edges finish
}
puts $annotation
puts "parasitics: [llength $missing] of $unannotated unannotated drivers have loads, $partial partly annotated"
if {[llength $missing] || $partial} {
  fail "[llength $missing] loaded drivers without parasitics, $partial partly without"
}

# worst paths for the log
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

set figures {}
foreach check {setup hold} side {-max -min} {
  set worst [worst_slack $side]
  if {abs($worst) > 1e20} {
    fail "no $check check was timed"
  }
  lappend figures $worst [total_negative_slack $side]
}
puts [format "flat %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f ps" $mode $corner {*}$figures]
