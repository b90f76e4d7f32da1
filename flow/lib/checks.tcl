# Flow checks that stop a run: constraints, macro placement and supplies

# Every endpoint constrained and every register clocked, in the mode loaded.
proc check_constraints {} {
  tee -quiet -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set log [string trim $log]
  if {$log ne ""} {
    puts $log
    error "check_constraints: check_setup is not clean"
  }
  puts "check_constraints: check_setup clean"
}

# Each macro placed and fixed, inside the core, on the manufacturing grid, off every other
# macro and in an orientation that the block allows.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join $faults "\n"]
    error "check_macros: [llength $faults] illegal macro placements"
  }
  puts "check_macros: [llength $macros] macros legal"
}

# Every supply pin of every instance on its net, and, once cells sit in rows, every
# instance reached by the grid.
proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr open
      }
    }
  }
  if {$open} {
    error "check_supplies: $open supply pins unconnected"
  }
  foreach net [expr {$grid ? {VDD VSS} : {}}] {
    tee -quiet -variable log [list check_power_grid -net $net]
    puts $log
    if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} {
      error "check_supplies: $line"
    }
  }
  puts "check_supplies: every supply pin connected"
}
