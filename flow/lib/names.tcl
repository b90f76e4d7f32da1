# Net names that extraction and the netlist writer misread, renamed apart

# A net that has an instance's name (the placement's fanout trees name both alike) reads in
# SPEF as a pin of that instance (NAME:3), and the timer drops the node. A net that keeps a
# port's name after the port moved to a buffer's output reads in the netlist as the port's
# own wire, so the buffer would drive its own input.
proc rename_nets_apart {block} {
  set instances 0
  set ports 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename "${name}_net"
      incr instances
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
      $net rename "${name}_inner"
      incr ports
    }
  }
  puts "names: $instances nets renamed apart from instances, $ports apart from ports"
}
