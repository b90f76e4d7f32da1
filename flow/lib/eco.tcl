# ECO on the routed database: the block's edits (flow/<block>/eco.tcl) on extracted
# parasitics at both corners, legalization that moves only new and resized cells, and a
# routing pass over the nets whose pins changed or moved and the nets of the router's
# remaining markers. Every other wire is kept as routed.
#
# An earlier form of this stage legalized the whole block after the edits. Legalization
# then moved cells beside the new buffers out from under wires that stayed, and the router
# worked on the whole block (runs/bank_eco.rst). Here every cell the edits did not add or
# resize is locked while the new ones are legalized, and each net is compared pin by pin.
#
# The edited database is written before the routing pass (flow/lib/eco_route.tcl), so that
# a pass that stops on a broken net can start again from it (scripts/eco_route.sh).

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

# Each corner reads the extracted SPEF itself, as in the final stage. The SPEF comes from a
# session of its own (flow/lib/eco_extract.tcl), since extraction would rewrite the wires
# that this session keeps.
if {![file exists $out_dir/5_2_eco_before.spef]} {
  error "eco: $out_dir/5_2_eco_before.spef is missing (flow/lib/eco_extract.tcl)"
}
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

# A net's global routing guides, by layer and box
proc eco_net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $guides]
}

set cells_before [dict create]
foreach inst [$block_db getInsts] {
  dict set cells_before [$inst getName] [eco_cell_key $inst]
}
set nets_before [dict create]
set guides_before [dict create]
foreach net [$block_db getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [eco_net_pins $net]
    dict set guides_before [$net getName] [eco_net_guides $net]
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

# A kept wire must lie in its net's guides. Incremental global routing may route again a
# net that the edits did not touch, to clear overflow, and the router cannot join a kept
# wire outside the new guides to what it routes in them. Such nets lose their wires too.
set guide_count 0
foreach guides [dict values $guides_before] {
  incr guide_count [llength $guides]
}
if {$guide_count == 0} {
  error "eco: the routed database holds no global routing guides to compare kept wires with"
}
set kept_wires 0
set moved_guides 0
foreach net [$block_db getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  incr kept_wires
  set name [$net getName]
  if {![dict exists $guides_before $name] || [dict get $guides_before $name] ne [eco_net_guides $net]} {
    lappend guide_moved $net
    incr moved_guides
  }
}
# Guides rewritten for most nets would mean they are written differently, not moved, and
# destroying those wires would route the block again from the start.
if {$moved_guides > $kept_wires / 2} {
  error "eco: $moved_guides of $kept_wires nets with kept wires have new guides"
}
foreach net [expr {$moved_guides ? $guide_moved : {}}] {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: $moved_guides of $kept_wires nets with kept wires had new guides and route again"

# The edited database, from which a routing pass can start again (scripts/eco_route.sh)
write_db $out_dir/5_2_eco_edit.odb
source flow/lib/eco_route.tcl

