# Final database: fill, netlist, DEF, extracted parasitics and the closing figures

source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/summary.tcl
read_db $out_dir/$::env(FINAL_INPUT).odb

# A net that has an instance's name (the placement's fanout trees name both alike) is
# renamed, because a SPEF node such as NAME:3 then reads as a pin of that instance, and the
# timer drops the node.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

# A net that keeps a port's name after the port moved to a buffer's output is renamed too.
# The netlist writer takes a port and a net of one name for one wire, so the buffer would
# read as driving its own input.
set renamed 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[$net getName]_inner"
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from ports"

# Fill cells only: decaps added after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# Each corner reads the extracted SPEF itself, or the fast corner keeps the slow one's.
set ::clock_tree_built 1
read_constraints $sdc_func
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach name $corners {
  read_spef -corner $name $out_dir/final.spef
}
stage_summary 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
