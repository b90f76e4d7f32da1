# lsu_bank floorplan: outline, store data buffer macros and pins

# Core outline at the target utilization once routed, as flat as the bank column allows.
# The tree, hold buffers, repair and taps add to the synthesized cells (routed_growth).
set core_area [expr {$cell_area * $routed_growth / $utilization + $macro_area}]
set core_width [snap_up [expr {sqrt($core_area / $aspect_ratio)}] 0.054]
set core_height [snap_up [expr {$core_area / $core_width}] 0.27]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Store data buffer: both macros on the south core edge at mid-width, back to back, with
# their pin edges facing out to the queue logic on either side. The macro of elements 0
# and 1 goes west.
set sdb_macros [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64"] {get_full_name $cell}]
if {[llength $sdb_macros] != 2} {
  error "floorplan: expected two fakeregfile_128x64, found [llength $sdb_macros]"
}
set sdb_west_macro [lsearch -inline $sdb_macros $sdb_west]
set sdb_east_macro [lsearch -inline -not $sdb_macros $sdb_west]
set sdb_width 8.36
set sdb_x [snap_up [expr {$core_margin + $core_width / 2 - $sdb_width}] 0.054]
place_macro -macro_name $sdb_west_macro -location [list $sdb_x $core_margin] -orientation R0
place_macro -macro_name $sdb_east_macro \
  -location [list [expr {$sdb_x + $sdb_width}] $core_margin] -orientation MY

# Pins: the L1 fabric port on the east edge, everything towards the top on the west edge.
set east_pins {}
set west_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match l1_* $name]} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
