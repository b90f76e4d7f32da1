# Scan stitching on a placed database: chains ordered by location, QN to SI

source flow/lib/open.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains are ordered in east-west strips of eight rows, alternating in direction. Over the
# placed bank this gave the shortest chains of the heights tried (1.4 um a link).
set strip_height [expr {int(2.16 * $dbu)}]
set lockup_master DLLx1_ASAP7_75t_R

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Next point of a chain, with the wire to it counted as a Manhattan length
proc step_to {point} {
  global here wire longest
  set link [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
  set wire [expr {$wire + $link}]
  set longest [expr {max($longest, $link)}]
  set here $point
}

# Port that clocks a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port found for [$inst getName]"
}

# Serpentine over strips, starting with the strip nearest the chain's input. The strip
# count is made odd or even so that the last strip ends on the side of the chain's output.
proc serpentine {flops from to} {
  global strip_height
  if {[llength $flops] == 0} {
    return {}
  }
  set points [lmap flop $flops {list $flop {*}[centre $flop]}]
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  lassign [list [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]] x0 x1 y0 y1
  set start_west [expr {abs([lindex $from 0] - $x0) <= abs([lindex $from 0] - $x1)}]
  set end_west [expr {abs([lindex $to 0] - $x0) <= abs([lindex $to 0] - $x1)}]
  set upward [expr {abs([lindex $from 1] - $y0) <= abs([lindex $from 1] - $y1)}]
  set count [expr {max(1, int(round(double($y1 - $y0) / $strip_height)))}]
  if {($count % 2 == 0) != ($start_west == $end_west)} {
    incr count
  }
  set height [expr {double($y1 - $y0 + 1) / $count}]
  set strips [dict create]
  foreach point $points {
    set index [expr {int(([lindex $point 2] - $y0) / $height)}]
    if {!$upward} {
      set index [expr {$count - 1 - $index}]
    }
    dict lappend strips $index $point
  }
  set order {}
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $strips $index]} {
      continue
    }
    set strip [lsort -integer -index 1 [dict get $strips $index]]
    if {($index % 2 == 0) != $start_west} {
      set strip [lreverse $strip]
    }
    foreach point $strip {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# Move a load pin onto a net, keeping its old net for the clean-up
proc reconnect {iterm net} {
  global old_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
}

# Net on an output pin, made if the pin has none
proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# scan flops by master, and the clock port of each
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [clock_port $inst] $inst
  }
}
foreach clock [dict keys $flops_by_clock] {
  if {$clock ni {clk aclk}} {
    error "scan: [llength [dict get $flops_by_clock $clock]] flops clocked from $clock"
  }
}
set main_flops [expr {[dict exists $flops_by_clock clk] ? [dict get $flops_by_clock clk] : {}}]
set aclk_flops [expr {[dict exists $flops_by_clock aclk] ? [dict get $flops_by_clock aclk] : {}}]
set flop_count [expr {[llength $main_flops] + [llength $aclk_flops]}]

# chains and hardened blocks
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $black_boxes} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set chains_per_bank [expr {[llength $banks] ? $chain_count / [llength $banks] : 0}]
puts "scan: $flop_count flops ([llength $aclk_flops] on aclk), $chain_count chains, [llength $banks] blocks"

# Split the flops evenly by height, chain 0 at the south. The aclk flops go to the last
# chain, ahead of its share of the clk flops, so that chain crosses clocks only once.
set points [lmap flop $main_flops {list $flop {*}[centre $flop]}]
set points [lsort -integer -index 2 [lsort -integer -index 1 $points]]
set main_flops [lmap point $points {lindex $point 0}]
set segments [dict create]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  if {$chain == $chain_count - 1 && [llength $aclk_flops]} {
    set share [expr {$share - [llength $aclk_flops]}]
    if {$share < 0} {
      error "scan: [llength $aclk_flops] aclk flops do not fit in one chain"
    }
    dict lappend segments $chain [list aclk $aclk_flops]
  }
  set last [expr {$chain == $chain_count - 1 ? [llength $main_flops] - 1 : $first + $share - 1}]
  dict lappend segments $chain [list clk [lrange $main_flops $first $last]]
  set first [expr {$last + 1}]
}

# stitching
set old_nets {}
set new_cells {}
set report {}
set order_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set here [centre $scan_in]
  set wire 0
  set longest 0
  set position 0
  set length 0
  set aclk_count 0

  # A chain of the top runs on into one chain of a bank.
  if {[llength $banks]} {
    set bank [lindex $banks [expr {$chain / $chains_per_bank}]]
    set bank_chain [expr {$chain % $chains_per_bank}]
    set bank_in [$bank findITerm "scan_in\[$bank_chain\]"]
    set target [centre $bank_in]
  } else {
    set target [centre $scan_out]
  }

  foreach segment [dict get $segments $chain] {
    lassign $segment clock flops
    set last_flop ""
    foreach flop [serpentine $flops $here $target] {
      reconnect [$flop findITerm SI] $net
      step_to [centre $flop]
      set net [output_net [$flop findITerm QN] "scan_[$flop getName]_qn"]
      lappend order_lines "$chain $position flop [$flop getName]"
      incr position
      incr length
      set last_flop $flop
    }

    # Lockup latch behind the aclk segment, open while aclk is low, so the first clk flop
    # after it captures the value that the last aclk flop held before the common edge.
    if {$clock eq "aclk"} {
      set aclk_count [llength $flops]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_aclk]
      $latch setLocation {*}[$last_flop getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_aclk_q]
      [$latch findITerm Q] connect $net
      lappend order_lines "$chain $position lockup [$latch getName]"
      incr position
      lappend new_cells $latch
    }
  }

  set block_column "-"
  if {[llength $banks]} {
    reconnect $bank_in $net
    step_to $target
    set bank_out [$bank findITerm "scan_out\[$bank_chain\]"]
    set net [output_net $bank_out "scan_out\[$chain\]"]
    if {[$net getName] ne "scan_out\[$chain\]" && [$block findNet "scan_out\[$chain\]"] eq "NULL"} {
      $net rename "scan_out\[$chain\]"
    }
    set here [centre $bank_out]
    set block_column "[$bank getName]/$bank_chain"
    lappend order_lines "$chain $position block $block_column"
  }

  # The RTL ties scan_out low, so the port leaves its constant net.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
    $scan_out disconnect
  }
  $scan_out connect $net
  step_to [centre $scan_out]

  lappend report [list $chain $length $aclk_count $block_column \
    [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}]]
}

# Ties, and port buffers on the old constant outputs, go once nothing reads them.
set removed 0
set names $old_nets
while {[llength $names]} {
  set names [lassign $names name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [[$inst findITerm A] getNet] ne "NULL"} {
      lappend names [[[$inst findITerm A] getNet] getName]
    }
    if {[string match TIE* $master] || [string match BUF* $master]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan: $removed tie and buffer cells removed"

# New cells on the grid and in rows. The rest is locked, so only new cells move.
global_connect
if {[llength $new_cells]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# chain report
set lines [list [format "%-6s %6s %6s %-12s %10s %12s" chain flops aclk block wire_um longest_um]]
foreach row $report {
  lappend lines [format "%-6s %6d %6d %-12s %10.1f %12.1f" {*}$row]
}
puts [join $lines "\n"]
file mkdir $out_dir/reports
set handle [open $out_dir/reports/scan_chains.txt w]
puts $handle [join $lines "\n"]
close $handle
set handle [open $out_dir/reports/scan_order.txt w]
puts $handle [join $order_lines "\n"]
close $handle

write_db $::env(OUTPUT)
if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
}
