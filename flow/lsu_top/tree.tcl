# lsu_top: trunk to the bank clk pins, and delay chains that line the trees up

# Clock arrival (ps) at one pin and corner: the midpoint of the early and late rising
# edges. The clock pins carry the early and late derates and the bank insertion does not,
# and sign-off and the budgets take the midpoint. Balanced on the late edge, the banks'
# registers were put about 14 ps (slow) and 8 ps (fast) after the top's, and ended 14.7 and
# 19 ps after them on extracted wires (runs/release_0f2a05b.rst).
proc clock_arrival {pin corner} {
  global corners
  set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
  tee -quiet -variable text [list report_arrival {*}$scene -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "tree: no rising clock arrival at $pin, corner $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc create_buffer {master name location input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc legalize {} {
  global detailed_placement_options
  global_connect
  detailed_placement {*}$detailed_placement_options
  estimate_parasitics -placement
}

# Bank insertion (ps) at one corner: the setting, the mean register arrival that the views
# stage measured, or else the midpoint of the view's clock tree paths. A view written
# before the bank had a tree has a minimum of 0 and is refused.
proc bank_insertion {master corner} {
  global bank_insertion
  if {[llength $bank_insertion]} {
    return [dict get $bank_insertion $corner]
  }
  set file build/$master/views/${master}_$corner.insertion
  if {[file exists $file]} {
    set handle [open $file]
    set value [string trim [read $handle]]
    close $handle
    if {$value <= 0} {
      error "tree: $file gives no clock tree ($value ps)"
    }
    return $value
  }
  set file build/$master/views/${master}_$corner.lib
  set handle [open $file]
  set text [read $handle]
  close $handle
  set values {}
  foreach type {min max} {
    set pattern "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      error "tree: no ${type}_clock_tree_path in $file"
    }
    lappend values $value
  }
  lassign $values low high
  if {$low <= 0} {
    error "tree: $file has no built clock tree (clock tree paths $low to $high ps)"
  }
  return [expr {($low + $high) / 2.0}]
}

# Delay chains. A chain stands in front of some loads of a net: a root buffer drives the
# loads, and delay buffers are added and taken away at the input end. The trunk's first
# buffer serves as the root of its chain.
proc create_chain {name net loads location} {
  global trunk_buffer delay_chains
  set block [ord::get_db_block]
  set output [odb::dbNet_create $block "${name}_root"]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] "${name}_root"]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  dict set delay_chains $name [list "${name}_root"]
}

proc grow_chain {name} {
  global delay_buffer delay_chains
  set block [ord::get_db_block]
  set chain [dict get $delay_chains $name]
  set first [$block findInst [lindex $chain 0]]
  set input [[$first findITerm A] getNet]
  set buffer "${name}_[llength $chain]"
  set net [create_buffer $delay_buffer $buffer [$first getLocation] $input]
  [$first findITerm A] disconnect
  [$first findITerm A] connect $net
  dict set delay_chains $name [linsert $chain 0 $buffer]
}

proc shrink_chain {name} {
  global delay_chains
  set block [ord::get_db_block]
  set chain [dict get $delay_chains $name]
  set first [$block findInst [lindex $chain 0]]
  set second [$block findInst [lindex $chain 1]]
  set input [[$first findITerm A] getNet]
  set output [[$first findITerm Y] getNet]
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output
  [$second findITerm A] connect $input
  dict set delay_chains $name [lrange $chain 1 end]
}

proc worst {errors} {
  return [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
}

proc format_errors {errors} {
  global corners
  return [join [lmap corner $corners error $errors {format "%s %+.1f" $corner $error}] ", "]
}

# Fit a chain to an error, in ps at each corner, that grows with the chain. Delay buffers
# are added while the lead corner stays below zero. Then the first one is tried in each
# trim size, at that length and one shorter, and the length and size with the smallest
# error at the worst corner are kept. The chain's nets are a few microns long, so the
# search skips their parasitics, and the error is measured again once it is legalized.
proc fit_chain {name error_command} {
  global delay_chains delay_trims delay_buffer
  set block [ord::get_db_block]
  set errors [{*}$error_command]
  set best [list [worst $errors] 0 $delay_buffer]
  while {[lindex $errors 0] < 0} {
    grow_chain $name
    set longer [{*}$error_command]
    if {abs([lindex $longer 0]) >= abs([lindex $errors 0])} {
      shrink_chain $name
      break
    }
    set errors $longer
    set best [list [worst $errors] [expr {[llength [dict get $delay_chains $name]] - 1}] $delay_buffer]
  }
  set length [expr {[llength [dict get $delay_chains $name]] - 1}]
  for {set count $length} {$count >= max(1, $length - 1)} {incr count -1} {
    if {$count < $length} {
      shrink_chain $name
    }
    set first [$block findInst [lindex [dict get $delay_chains $name] 0]]
    foreach master $delay_trims {
      $first swapMaster [[ord::get_db] findMaster $master]
      set errors [{*}$error_command]
      if {[worst $errors] < [lindex $best 0]} {
        set best [list [worst $errors] $count $master]
      }
    }
    $first swapMaster [[ord::get_db] findMaster $delay_buffer]
  }
  lassign $best error count master
  while {[llength [dict get $delay_chains $name]] - 1 < $count} {
    grow_chain $name
  }
  if {$count} {
    set first [$block findInst [lindex [dict get $delay_chains $name] 0]]
    $first swapMaster [[ord::get_db] findMaster $master]
  }
  legalize
  puts [format "tree: %s, %d delay buffers, the first %s, %s ps after legalizing" $name $count \
    $master [format_errors [{*}$error_command]]]
}

# Parents of leaf copies. The clock stage hangs each copy of a wide leaf on its leaf's
# parent net (flow/lib/cts.tcl), so a parent that takes several copies drives more buffers
# than the builder sized it for: on the clock stage of 3a09d8c, clkbuf_3_4__f_clk_regs drove
# 16 buffers and 55.5 fF, and the 19 leaves whose flops came more than 20 ps after the
# register mean at FF all hung on it or on clkbuf_3_6__f_clk_regs (runs/top_hold_buffers.rst).
# Each parent with at least clock_copy_limit copies among its loads is split in two by
# location, the second half under a copy of the parent on the net above it.
proc split_copied_parents {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set parent [$driver getInst]
    if {![string match BUF* [[$parent getMaster] getName]]} {
      continue
    }
    set buffers {}
    set copies 0
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        set buffers {}
        break
      }
      lappend buffers $iterm
      if {[string match clkbuf_split_* [$inst getName]]} {
        incr copies
      }
    }
    if {$copies < $limit || [llength $buffers] < 2} {
      continue
    }
    lassign [sink_box $buffers] x0 y0 x1 y1
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set sorted [lmap pair [lsort -integer -index 1 [lmap iterm $buffers {
      list $iterm [lindex [iterm_center $iterm] $axis]}]] {lindex $pair 0}]
    set half [expr {[llength $sorted] / 2}]
    set kept [lrange $sorted 0 [expr {$half - 1}]]
    set moved [lrange $sorted $half end]
    set name "clkbuf_parent_$count"
    set copy [odb::dbInst_create $block [$parent getMaster] $name]
    set copy_net [odb::dbNet_create $block "clknet_parent_$count"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$parent findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach {inst group} [list $parent $kept $copy $moved] {
      lassign [sink_box $group] gx0 gy0 gx1 gy1
      $inst setLocation [expr {($gx0 + $gx1) / 2}] [expr {($gy0 + $gy1) / 2}]
      $inst setPlacementStatus PLACED
    }
    puts "tree: [$parent getName] had [llength $buffers] buffers, $copies of them leaf copies,\
      now [llength $kept] and [llength $moved] under $name"
    incr count
  }
  puts "tree: $count parents of leaf copies split"
}
if {[info exists clock_copy_limit]} {
  split_copied_parents $clock_copy_limit
  legalize
}

# Trunk

# The bank clk pins came off clk before the tree was built. They are sorted south to north.
set block_db [ord::get_db_block]
set bank_master [lindex $trunk_masters 0]
set bank_pins {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] in $trunk_masters} {
    lappend bank_pins [$inst findITerm clk]
  }
}
set bank_pins [lmap pair [lsort -integer -index 1 [lmap iterm $bank_pins {
  list $iterm [lindex [iterm_center $iterm] 1]}]] {lindex $pair 0}]

# Repeaters every trunk_span (um) from one point to another, horizontal leg first; returns
# the net that arrives at the far end.
proc trunk_wire {net from to} {
  global trunk_buffer trunk_span trunk_count
  lassign $from x0 y0
  lassign $to x1 y1
  set span [ord::microns_to_dbu $trunk_span]
  set width [expr {abs($x1 - $x0)}]
  set length [expr {$width + abs($y1 - $y0)}]
  for {set at $span} {$at < $length} {incr at $span} {
    set along [expr {min($at, $width)}]
    set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
    set y [expr {$y0 + ($y1 >= $y0 ? $at - $along : $along - $at)}]
    set net [create_buffer $trunk_buffer "clkbuf_trunk_[incr trunk_count]" [list $x $y] $net]
  }
  return $net
}

# A buffer halfway along each group of pins, with each half of the group below it, and a
# buffer beside each pin. The pins stand in one column, so both halves of a group see the
# same wire and cells.
proc trunk_branch {pins net from x} {
  global trunk_buffer trunk_count
  if {[llength $pins] == 1} {
    set spot [list $x [lindex [iterm_center [lindex $pins 0]] 1]]
    set net [trunk_wire $net $from $spot]
    set net [create_buffer $trunk_buffer "clkbuf_trunk_[incr trunk_count]" $spot $net]
    [lindex $pins 0] connect $net
    return
  }
  set low [lindex [iterm_center [lindex $pins 0]] 1]
  set high [lindex [iterm_center [lindex $pins end]] 1]
  set middle [list $x [expr {($low + $high) / 2}]]
  set net [trunk_wire $net $from $middle]
  set net [create_buffer $trunk_buffer "clkbuf_trunk_[incr trunk_count]" $middle $net]
  set half [expr {[llength $pins] / 2}]
  trunk_branch [lrange $pins 0 [expr {$half - 1}]] $net $middle $x
  trunk_branch [lrange $pins $half end] $net $middle $x
}

proc port_start {port} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 2.0])}]
  return [list $x $y]
}

set clk_net [[$block_db findBTerm clk] getNet]
set clk_tree_loads [loads $clk_net]
set trunk_count 0
set start [port_start clk]
set net [create_buffer $trunk_buffer "clkbuf_trunk_0" $start $clk_net]
set trunk_x [expr {[lindex [iterm_center [lindex $bank_pins 0]] 0] - [ord::microns_to_dbu 3.0]}]
trunk_branch $bank_pins $net $start $trunk_x

# Trunk wires under their own rule. Without one, global routing took the trunk's 140 um
# branch nets over M4 to M7 and made the bank clk pins 70 to 110 ps later than their
# estimate at SS. At double width they were 31 to 37 ps later, and at five times the width
# about 20 ps earlier, within 1 ps of each other.
# The 3 um stubs from the last buffers to the bank clk pins keep the default rule. With the
# rule, they overflowed among the bank's own pins on the strip of commit 55caebf, and
# global routing spent over an hour on them before it dropped the rule itself (GRT-0273).
create_ndr -name trunk_rule -width $trunk_rule_width -spacing $trunk_rule_spacing
foreach net [$block_db getNets] {
  if {![string match clkbuf_trunk_* [$net getName]]} {
    continue
  }
  set stub 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $trunk_masters} {
      set stub 1
    }
  }
  if {!$stub} {
    assign_ndr -ndr trunk_rule -net [$net getName]
  }
}
legalize

# Each bank's registers are to meet the top's register mean: the bank clk pins plus the
# bank insertion against the top's mean. A tree later than that gets its chain in the
# trunk, an earlier one at the root of the register tree.
proc bank_pins_arrival {corner} {
  global bank_pins
  set sum 0.0
  foreach iterm $bank_pins {
    set sum [expr {$sum + [clock_arrival [iterm_name $iterm] $corner]}]
  }
  return [expr {$sum / [llength $bank_pins]}]
}

proc tree_offsets {clock pin} {
  global corners
  set offsets {}
  foreach corner $corners {
    dict set offsets $corner [expr {[register_mean $clock $corner] - [clock_arrival $pin $corner]}]
  }
  return $offsets
}

# The register tree's mean follows its root pin, the banks' follows their clk pins.
# The trunk's routes run later than their estimate, by trunk_route_allowance.
proc bank_error {sign pin offsets} {
  global corners bank_master trunk_route_allowance
  return [lmap corner $corners {
    set tree [expr {[clock_arrival $pin $corner] + [dict get $offsets $corner]}]
    set banks [expr {[bank_pins_arrival $corner] + [bank_insertion $bank_master $corner] +
      [dict get $trunk_route_allowance $corner]}]
    expr {$sign * ($tree - $banks)}
  }]
}

# Mean clock arrival at a clock's registers, SRAMs and banks left out
proc register_mean {clock corner} {
  global macro_masters black_boxes
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni [concat $macro_masters $black_boxes]} {
      set sum [expr {$sum + [clock_arrival $pin $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc tree_error {clock targets} {
  global corners
  return [lmap corner $corners {
    expr {[register_mean $clock $corner] - [dict get $targets $corner]}
  }]
}

create_chain clkbuf_delay_clk $clk_net $clk_tree_loads $start
legalize
set pin [iterm_name [lindex $clk_tree_loads 0]]
set offsets [tree_offsets clk $pin]
foreach corner $corners {
  puts [format "tree: %s, bank clk pins %.1f ps, allowance %.1f ps, bank insertion %.1f ps, top registers %.1f ps" \
    $corner [bank_pins_arrival $corner] [dict get $trunk_route_allowance $corner] \
    [bank_insertion $bank_master $corner] \
    [expr {[clock_arrival $pin $corner] + [dict get $offsets $corner]}]]
}
if {[lindex [bank_error 1 $pin $offsets] 0] < 0} {
  fit_chain clkbuf_delay_clk [list bank_error 1 $pin $offsets]
} else {
  dict set delay_chains clkbuf_delay_trunk clkbuf_trunk_0
  fit_chain clkbuf_delay_trunk [list bank_error -1 $pin $offsets]
}

# aclk's registers meet clk's.
set aclk_net [[$block_db findBTerm aclk] getNet]
set aclk_tree_loads [loads $aclk_net]
create_chain clkbuf_delay_aclk $aclk_net $aclk_tree_loads [port_start aclk]
legalize
set targets {}
foreach corner $corners {
  dict set targets $corner [register_mean clk $corner]
}
fit_chain clkbuf_delay_aclk [list tree_error aclk $targets]

foreach corner $corners {
  puts [format "tree: %s, registers of clk %.1f ps, of aclk %.1f ps, of the banks %.1f ps routed" \
    $corner [register_mean clk $corner] [register_mean aclk $corner] \
    [expr {[bank_pins_arrival $corner] + [bank_insertion $bank_master $corner] +
      [dict get $trunk_route_allowance $corner]}]]
}

# History macros clocked early. The register-file read data reaches their write inputs
# from the pins with no register between, and with the macros on the register tree that
# path needed 150 ps of hold buffering at slow (run F1). Each macro's clock buffer climbs
# the tree, a level at a time, until its pin is clocked macro_advance ps before the
# register mean at the lead corner.
set lead [lindex $corners 0]
set mean [register_mean clk $lead]
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ni $macro_advance_masters} {
    continue
  }
  set iterm [$inst findITerm [lindex $macro_clock_pins 0]]
  set pin [iterm_name $iterm]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set before [clock_arrival $pin $lead]
  set levels 0
  while {$levels < 3 && [clock_arrival $pin $lead] > $mean - $macro_advance} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    estimate_parasitics -placement
    incr levels
  }
  puts [format "tree: %s from %.1f to %.1f ps at %s, %d levels up, register mean %.1f ps" \
    $pin $before [clock_arrival $pin $lead] $lead $levels $mean]
}

# Constant nets. Synthesis leaves one tie cell of each kind for the whole top, and with the
# scan ties gone its net still reached the history and PC macros and the AXI response
# ports across the die: 2.09 ns of slew at the bresp and rresp port buffers at SS on the
# clean build of f3033c8. Repair skips constant nets, so each load gets a tie of its own.
foreach tie_master [list $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells $tie_master] 0] library]]
  set port [get_name [lindex [get_lib_pins -of_objects [lindex [get_lib_cells $tie_master] 0] \
    -filter "direction == output"] 0]]
  repair_tie_fanout -separation 0.5 $library/$tie_master/$port
}
legalize

# Slew repair on placement parasitics, with the case taken off scan_en and then with it
# held, so that the global routing stage has little left. There each repeater reroutes its
# nets, and on 0a21ac7 its first repair, with the case off, had not ended after 95 minutes.
# Here the same repair (463 slew violations) takes about a minute.
estimate_parasitics -placement
unset_case_analysis [get_ports $case_repair_ports]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $case_repair_ports]
repair_design -slew_margin $slew_margin
legalize
