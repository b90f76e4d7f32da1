# Holds a placed block and the flow's settings to the floorplan and scan targets

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
if {$block_name ne "lsu_bank"} {
  error "check_floorplan: only lsu_bank has its targets here"
}
source flow/$block_name/setup.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# flow settings
set top_layer M6
set target_utilization 0.56
if {$max_route_layer ne $top_layer || $min_route_layer ne "M2"} {
  fault "routing layers $min_route_layer to $max_route_layer, expected M2 to $top_layer"
}
if {$utilization != $target_utilization} {
  fault "utilization setting $utilization, expected $target_utilization"
}

# Core sized from the synthesized cells, grown by what routing adds (routed_growth), over
# the core outside the macros
set sized [odb::dbDoubleProperty_find $block synth_area_um2]
if {$sized eq "NULL"} {
  fault "the database does not record the synthesized area"
} else {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set ratio [expr {([$sized getValue] - $macro_area) * $routed_growth / ($core_area - $macro_area)}]
  if {abs($ratio - $target_utilization) > 0.01} {
    fault [format "routed cells are to fill %.1f%% of the core outside the macros, expected %.0f%%" \
      [expr {100 * $ratio}] [expr {100 * $target_utilization}]]
  }
}

# macros: masters, orientations and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set sdb [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
if {[llength $sdb] != 2} {
  fault "[llength $sdb] macros, expected two fakeregfile_128x64"
} else {
  lassign $sdb west east
  if {[$west getOrient] ne "R0" || [$east getOrient] ne "MY"} {
    fault "store buffer orientations [$west getOrient] and [$east getOrient], expected R0 and MY"
  }
  if {[[$west getBBox] xMax] != [[$east getBBox] xMin]} {
    fault "store buffer macros are not back to back"
  }
  foreach inst $sdb {
    if {[[$inst getBBox] yMin] != [$core yMin]} {
      fault "[$inst getName] is not on the south core edge"
    }
  }
}
set halo [expr {int(round($macro_halo * [$block getDbUnitsPerMicron]))}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x1 && $x0 < [$cbox xMax] && [$cbox yMin] < $y1 && $y0 < [$cbox yMax]} {
      fault "[$cell getName] lies in the keep-out of [$inst getName]"
      break
    }
  }
}

# pins by edge: east for the L1 fabric port, west for the rest; supplies on the top straps
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} {
          fault "supply pin $name on [[$box getTechLayer] getName]"
          break
        }
      }
    }
    continue
  }
  set expected [expr {[string match l1_* $name] ? "east" : "west"}]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
      [$box yMin] <= [$die yMin] ? "south" : "north"}]
    if {$side ne $expected} {
      fault "pin $name on the $side edge, expected $expected"
    }
    if {[$layer getName] ni {M4 M6}} {
      fault "pin $name on [$layer getName], expected M4 or M6"
    }
  }
}

# Scan: every flop is a scan flop, every SE and clock-gate test enable comes from scan_en
# through buffers only, and a stitched chain runs from scan_in to scan_out.
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fault "[$inst getName] is a $master, not a scan flop"
  }
  set enable ""
  if {[string match SDFH* $master]} {
    incr flops
    set enable SE
  } elseif {[string match ICG* $master]} {
    set enable SE
  }
  if {$enable ne "" && [source_port [$inst findITerm $enable]] ne "scan_en"} {
    fault "[$inst getName]/$enable is not driven from scan_en"
  }
}
# A stitched chain is walked back from its scan output, QN to SI and through any lockup
# latch, to a scan input.
proc driver_inst {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list inst $inst]
  }
  return {}
}
set stitched 0
set chained 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  incr stitched
  set link [driver_inst [$bterm getNet]]
  set length 0
  while {[lindex $link 0] eq "inst"} {
    set master [[[lindex $link 1] getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      set link [driver_inst [[[lindex $link 1] findITerm SI] getNet]]
    } elseif {[string match DLL* $master]} {
      set link [driver_inst [[[lindex $link 1] findITerm D] getNet]]
    } else {
      break
    }
  }
  if {[lindex $link 0] ne "port" || ![string match scan_in* [lindex $link 1]]} {
    fault "chain of [$bterm getName] breaks after $length flops"
  }
  incr chained $length
}
if {$stitched && $chained != $flops} {
  fault "$chained of $flops scan flops are on a chain"
}
puts "scan: $flops scan flops, $stitched of the scan outputs stitched"

if {[llength $faults]} {
  puts "check_floorplan: FAIL, [llength $faults] faults"
  exit 1
}
puts "check_floorplan: PASS"
