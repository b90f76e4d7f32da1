# ECO on the routed database: the block's edits (flow/<block>/eco.tcl) on extracted
# parasitics at both corners, legalization that moves only new and resized cells, and a
# routing pass over the nets whose pins changed or moved and the nets of the router's
# remaining markers. Every other wire is kept as routed.
#
# An earlier form of this stage legalized the whole block after the edits. Legalization
# then moved cells beside the new buffers out from under wires that stayed, and the router
# worked on the whole block (runs/bank_eco.rst). Here every cell the edits did not add or
# resize is locked while the new ones are legalized, and each net is compared pin by pin.

source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/summary.tcl
source flow/lib/names.tcl
source flow/$block/clock.tcl
source flow/$block/route.tcl
read_db $out_dir/5_route.odb
set block_db [ord::get_db_block]
rename_nets_apart $block_db
set ::clock_tree_built 1
read_constraints $sdc_func
set_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
if {[info exists route_layer_adjustments]} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Each corner reads the extracted SPEF itself, as in the final stage.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_2_eco_before.spef
foreach name $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $name $out_dir/5_2_eco_before.spef
  } else {
    read_spef $out_dir/5_2_eco_before.spef
  }
}
set_propagated_clock [all_clocks]
stage_summary 5_2_eco_before

# A cell's place, orientation and master; a net's pins
proc eco_cell_key {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block_db getInsts] {
  dict set cells_before [$inst getName] [eco_cell_key $inst]
}
set nets_before [dict create]
foreach net [$block_db getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [eco_net_pins $net]
  }
}

# Nets that carry one of the router's remaining markers
set marked {}
set drc_report $out_dir/reports/5_route_drc.rpt
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend marked $name
        }
      }
    }
  }
  close $handle
}
set marked [lsort -unique $marked]

global_route -start_incremental
source flow/$block/eco.tcl

# Legalize with every unchanged cell locked, so that only new and resized cells move.
set locked {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [eco_cell_key $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# What the edits changed
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] location orient master
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"

# Nets to route again: new nets, nets whose pins changed, nets on a moved or resized cell,
# and the marked ones. Their wires are destroyed; the rest keep theirs.
set touched [dict create]
foreach net [$block_db getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [eco_cell_key $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $marked {
  set net [$block_db findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again, [llength $marked] of them with markers"
global_route -end_incremental

# The router can stop with DRT-1231 (a pin without an access point) on a pin of a net that
# the edits did not touch. The nets on that pin's cell then lose their wires too, get new
# guides, and the pass starts again, up to three times.
set drc_report $out_dir/reports/5_2_eco_drc.rpt
set route_log $out_dir/logs/5_2_eco_route.log
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -file $route_log [list detailed_route -output_drc $drc_report \
    -droute_end_iter $route_iterations -verbose 1]} message]
  if {!$failed} {
    break
  }
  if {$message ne "DRT-1231" || $attempt == 3} {
    error "eco: detailed routing stopped with $message"
  }
  set handle [open $route_log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have} [read $handle]]
  close $handle
  global_route -start_incremental
  set cleared 0
  foreach {line pin} $pins {
    set inst [$block_db findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $pin, whose cell is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  global_route -end_incremental
  puts "eco: routing pass $attempt stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins, $cleared more nets to route"
}
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco: $markers router violations after the ECO"
write_db $out_dir/5_2_eco.odb

# Slack on the routed result, extracted again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_2_eco.spef
foreach name $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $name $out_dir/5_2_eco.spef
  } else {
    read_spef $out_dir/5_2_eco.spef
  }
}
stage_summary 5_2_eco
