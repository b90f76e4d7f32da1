# Channels between the bank copies at the top, at most 10 um

set database $::env(DATABASE)
if {![file isfile $database] || ![file readable $database]} {
  puts "check_channels: FAIL, cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_channels: FAIL, $database holds no design"
  exit 1
}
set limit 10.0
set master_name lsu_bank
set expected 4

set faults 0
proc fault {text} {
  global faults
  incr faults
  puts "  FAIL $text"
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# placed copies of the bank
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $master_name} {
    continue
  }
  if {![$inst isPlaced]} {
    puts "check_channels: FAIL, [$inst getName] is not placed"
    exit 1
  }
  lappend banks $inst
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != $expected} {
  puts "check_channels: FAIL, [llength $banks] placed $master_name, expected $expected"
  exit 1
}
puts "channels between the $master_name copies in $database"

# Two banks face each other where their boxes overlap in x or in y, and the channel is the
# gap between them along the other axis. A pair with a third bank in that gap is no channel.
proc between {box_a box_b box_c} {
  set low_x [expr {max([$box_a xMin], [$box_b xMin])}]
  set high_x [expr {min([$box_a xMax], [$box_b xMax])}]
  set low_y [expr {max([$box_a yMin], [$box_b yMin])}]
  set high_y [expr {min([$box_a yMax], [$box_b yMax])}]
  return [expr {[$box_c xMin] < max($low_x, $high_x) && min($low_x, $high_x) < [$box_c xMax] &&
    [$box_c yMin] < max($low_y, $high_y) && min($low_y, $high_y) < [$box_c yMax]}]
}
set facing [dict create]
set channels 0
foreach a $banks {
  set box_a [$a getBBox]
  foreach b $banks {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    set box_b [$b getBBox]
    set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
    set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      fault "[$a getName] and [$b getName] overlap"
      continue
    }
    if {$overlap_x > 0} {
      set gap [um [expr {-$overlap_y}]]
      set direction "north-south"
    } elseif {$overlap_y > 0} {
      set gap [um [expr {-$overlap_x}]]
      set direction "east-west"
    } else {
      continue
    }
    set blocked 0
    foreach c $banks {
      if {$c ne $a && $c ne $b && [between $box_a $box_b [$c getBBox]]} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    incr channels
    dict set facing [$a getName] 1
    dict set facing [$b getName] 1
    puts [format "  %-8s %-8s %-11s %6.2f um" [$a getName] [$b getName] $direction $gap]
    if {$gap > $limit} {
      fault [format "%s to %s is %.2f um, over %.0f um" [$a getName] [$b getName] $gap $limit]
    }
  }
}
foreach bank $banks {
  if {![dict exists $facing [$bank getName]]} {
    fault "[$bank getName] faces no other bank"
  }
}

if {$faults} {
  puts "check_channels: FAIL, $faults faults in $channels channels"
  exit 1
}
puts "check_channels: PASS, $channels channels of at most $limit um"
