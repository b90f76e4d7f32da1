# Copy of a stitched netlist with one chain link cut: the middle flop of the last chain
# takes SI from a constant instead of its neighbour.
# usage: tclsh cut_link.tcl NETLIST ORDER OUTPUT

lassign $argv netlist order output

set handle [open $order]
set flops {}
set last_chain -1
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line chain position kind name
  if {$chain > $last_chain} {
    set last_chain $chain
    set flops {}
  }
  if {$kind eq "flop"} {
    lappend flops $name
  }
}
close $handle
set victim [lindex $flops [expr {[llength $flops] / 2}]]

# Names that are not plain identifiers are escaped in the netlist.
if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $victim]} {
  set declared " $victim ("
} else {
  set declared " \\$victim  ("
}

set handle [open $netlist]
set text [read $handle]
close $handle
set start [string first $declared $text]
if {$start < 0} {
  error "cut_link: $victim not found in $netlist"
}
if {![regexp -indices -start $start {\.SI\(([^)]*)\)} $text match net]} {
  error "cut_link: $victim has no SI connection"
}
puts "cut_link: chain $last_chain, flop [expr {[llength $flops] / 2}] of [llength $flops] in this netlist,\
  $victim/SI from [string trim [string range $text {*}$net]] to 1'b0"
set text [string replace $text {*}$net "1'b0"]

set handle [open $output w]
puts -nonewline $handle $text
close $handle
