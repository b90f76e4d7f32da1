# Buffer trees for high-fanout signal nets (scan_en, rst_n, the SI tie)
#
# The resizer splits a net of thousands of loads into a chain of buffers, which put
# scan_en 1.5 ns late in the bank. Instead each such net gets a tree here: its loads are
# cut into tiles of at most max_fanout by location, each tile gets a buffer at its centre,
# and the buffer inputs are treated the same way until the driver sees max_fanout loads.
# In bank run 11 an upper level of 32 buffers spread over a sixth of the bank gave 457 ps
# of slew after extraction at every corner, so a net of more than max_fanout squared loads
# (scan_en, rst_n) takes tiles of upper_fanout above its first level. Data nets keep one
# level: with the small tiles, an L1 tag input in the next bank build took two levels on
# each of its two nets and its path to the fault register lost 60 ps.

proc fanout_clusters {iterms max_fanout} {
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend points [list $iterm $x $y]
  }
  set count [llength $points]
  set clusters_wanted [expr {int(ceil(double($count) / $max_fanout))}]
  set strips [expr {max(1, int(round(sqrt($clusters_wanted))))}]
  set per_strip [expr {int(ceil(double($count) / $strips))}]
  set clusters {}
  set by_y [lsort -integer -index 2 $points]
  for {set first 0} {$first < $count} {incr first $per_strip} {
    set strip [lsort -integer -index 1 [lrange $by_y $first [expr {$first + $per_strip - 1}]]]
    for {set start 0} {$start < [llength $strip]} {incr start $max_fanout} {
      lappend clusters [lrange $strip $start [expr {$start + $max_fanout - 1}]]
    }
  }
  return $clusters
}

proc build_fanout_tree {net max_fanout upper_fanout buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set input [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}}] 0]
  set output [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
  set root [$net getName]
  set level 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set buffers 0
  set tile $max_fanout
  set upper [expr {[llength $loads] > $max_fanout * $max_fanout ? $upper_fanout : $max_fanout}]
  while {[llength $loads] > $tile} {
    incr level
    set next {}
    set index 0
    foreach cluster [fanout_clusters $loads $tile] {
      set name "${root}_tree${level}_$index"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set sx 0
      set sy 0
      foreach point $cluster {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]
      $inst setPlacementStatus PLACED
      set branch [odb::dbNet_create $block $name]
      foreach point $cluster {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$inst findITerm $output] connect $branch
      [$inst findITerm $input] connect $net
      lappend next [$inst findITerm $input]
      incr index
      incr buffers
    }
    set loads $next
    set tile $upper
  }
  puts "fanout: $root gets $buffers buffers in $level levels"
}

proc build_fanout_trees {threshold max_fanout upper_fanout buffer_master} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr fanout
      }
    }
    if {$fanout <= $threshold} {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
        set clock 1
        break
      }
    }
    if {$clock} {
      continue
    }
    build_fanout_tree $net $max_fanout $upper_fanout $buffer_master
  }
}

# Until the chains are stitched, each scan flop's SI is tied low by a tie cell shared with
# at most max_fanout neighbours, instead of by the one tie that synthesis leaves.
proc tie_scan_inputs {max_fanout tie_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tie_master]
  set output [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm SI]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      if {[string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
  }
  set index 0
  foreach cluster [fanout_clusters $pins $max_fanout] {
    set name scan_tie_$index
    set sx 0
    set sy 0
    foreach point $cluster {
      set sx [expr {$sx + [lindex $point 1]}]
      set sy [expr {$sy + [lindex $point 2]}]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$inst findITerm $output] connect $net
    foreach point $cluster {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr index
  }
  puts "fanout: [llength $pins] scan inputs tied by $index tie cells"
}
