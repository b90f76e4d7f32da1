# Clock tree: one tree from clk, macros on its leaves, setup and hold repair at both corners

source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/summary.tcl
source flow/$block/clock.tcl
read_db $out_dir/3_scan.odb
read_constraints $sdc_func
set_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set block_db [ord::get_db_block]
if {![info exists detailed_placement_options]} {
  set detailed_placement_options {}
}

# Port buffers. Stitching put scan_in and scan_out straight on flop pins, and case analysis
# kept buffer_ports off scan_en, so every port that still lacks a lone buffer gets one.
set buffer_master [[ord::get_db] findMaster $port_buffer]
set port_buffers 0
foreach bterm [$block_db getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" ||
      ([info exists clock_ports] && [$bterm getName] in $clock_ports)} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} "port_buffer_[$bterm getName]" _]
  set buffer [odb::dbInst_create $block_db $buffer_master $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block_db $name]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  incr port_buffers
}
puts "cts: $port_buffers port buffers added"
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement {*}$detailed_placement_options
estimate_parasitics -placement
repair_design

# Macros off the clock while the tree is built. Hardened blocks in trunk_masters come off
# too, and the block's tree.tcl gives them a trunk of their own.
set macro_clock_iterms {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      if {![info exists trunk_masters] || [[$inst getMaster] getName] ni $trunk_masters} {
        lappend macro_clock_iterms $iterm
      }
      $iterm disconnect
    }
  }
}

# Clock gates, one per group of nearby flops. A gate that drives a whole unit sits at the
# root of a deep subtree and is clocked 180 ps before the flops, which puts the gates whose
# enables come from ports far from the mean arrival. Each gate with more than
# clock_gate_group flops is copied, and the copies share its enable and test enable.
proc bisect {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  lassign [sink_box $iterms] x0 y0 x1 y1
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set sorted [lmap pair [lsort -integer -index 1 [lmap iterm $iterms {
    list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]] {lindex $pair 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [bisect [lrange $sorted $half end] $size]]
}

proc sink_box {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc split_clock_gates {size} {
  set block [ord::get_db_block]
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not -exact [$gated getITerms] [$gate findITerm GCLK]]
    set groups [bisect $sinks $size]
    foreach group [lrange $groups 1 end] {
      set name "[$gate getName]_copy$copies"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      set net [odb::dbNet_create $block "${name}_gclk"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [sink_box $group] x0 y0 x1 y1
      $copy setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    lassign [sink_box [lindex $groups 0]] x0 y0 x1 y1
    $gate setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
  puts "cts: $copies clock gate copies added"
}
if {[info exists clock_gate_group]} {
  split_clock_gates $clock_gate_group
  global_connect
  detailed_placement
}

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# Wide leaves. The builder gives a gated net an H-tree whose leaves can hold flops 60 um
# apart, and those far flops see clock edges over the 60 ps limit once routed. Each leaf
# wider than clock_leaf_span (half perimeter) is split along its longer side, the new half
# driven by a copy of the leaf buffer on the same parent net, so no level is added.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return {}
    }
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        return {}
      }
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc split_wide_leaves {span} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $span]
  set count 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set split 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set sinks [leaf_sinks $net]
      if {[llength $sinks] < 2} {
        continue
      }
      lassign [sink_box $sinks] x0 y0 x1 y1
      if {($x1 - $x0) + ($y1 - $y0) <= $limit} {
        continue
      }
      set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
      set sorted [lsort -integer -index 1 [lmap iterm $sinks {
        list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
      set half [expr {[llength $sorted] / 2}]
      set moved [lmap pair [lrange $sorted $half end] {lindex $pair 0}]
      set kept [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}]

      set leaf [$driver getInst]
      set name "clkbuf_split_$count"
      set clone [odb::dbInst_create $block [$leaf getMaster] $name]
      set clone_net [odb::dbNet_create $block "clknet_split_$count"]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect [[$leaf findITerm A] getNet]
      [$clone findITerm Y] connect $clone_net
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $clone_net
      }
      foreach {inst group} [list $leaf $kept $clone $moved] {
        lassign [sink_box $group] gx0 gy0 gx1 gy1
        $inst setLocation [expr {($gx0 + $gx1) / 2}] [expr {($gy0 + $gy1) / 2}]
        $inst setPlacementStatus PLACED
      }
      incr count
      incr split
    }
    puts "cts: pass $pass split $split leaves wider than $span um"
    if {$split == 0} {
      break
    }
  }
}
if {[info exists clock_leaf_span]} {
  split_wide_leaves $clock_leaf_span
}

# Each macro clock pin gets a buffer of its own, fed from the parent net of a nearby leaf
# buffer, so that the pin is clocked with the flops of that leaf. Hung on the leaf net
# itself, the 25 fF pins made that leaf 90 ps late. A leaf qualifies only if no clock gate
# stands between it and the clk port, and if its flops are clocked within 20 ps of the
# median, because the clock gates' own tree also has leaves that drive flops, two levels
# higher up.
proc ungated {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves {}
foreach inst [$block_db getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK" &&
        [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set pin [get_pins "[[$iterm getInst] getName]/CLK"]
      lappend leaves [list $inst [get_property $pin arrival_max_rise]]
      break
    }
  }
}
# With several clocks, only leaves under the macros' own clock port count.
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [[$iterm getNet] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return ""
}
if {[info exists macro_clock_port]} {
  set leaves [lmap leaf $leaves {
    expr {[clock_port [[[lindex $leaf 0] findITerm Y] getNet]] eq $macro_clock_port ? $leaf : [continue]}
  }]
}
set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set candidates {}
foreach leaf $leaves {
  lassign $leaf inst arrival
  if {abs($arrival - $median) < 20.0 && [ungated [[$inst findITerm Y] getNet]]} {
    lappend candidates $inst
  }
}
set leaves $candidates
set macro_buffer_master [[ord::get_db] findMaster $clock_root_buffer]
foreach iterm $macro_clock_iterms {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set name [regsub -all {[^A-Za-z0-9_]} "clkbuf_macro_$pin" _]
  set buffer [odb::dbInst_create $block_db $macro_buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block_db $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "cts: %s clocked by %s beside %s, %.1f um away" $pin $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
global_connect
detailed_placement {*}$detailed_placement_options

# block's own additions to the built tree
if {[file exists flow/$block/tree.tcl]} {
  source flow/$block/tree.tcl
}

# Constraints again, now that port budgets can count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_summary 4_1_tree
write_db $out_dir/4_1_tree.odb
if {[info exists ::env(STOP_AFTER_TREE)]} {
  exit
}

# setup and hold repair at both corners
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# detailed placement
set_placement_padding -global -left 1 -right 1
detailed_placement {*}$detailed_placement_options
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
check_constraints
stage_summary 4_cts
write_db $out_dir/4_cts.odb
