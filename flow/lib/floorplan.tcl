# Floorplan: netlist, core, macros, pins, taps and power grid

source flow/lib/open.tcl
source flow/lib/checks.tcl

# netlist and constraints
read_verilog $out_dir/synth.v
link_design $design
read_constraints $sdc_func

# areas from the netlist, in um2
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# ABC's buffers go, so that repair after placement buffers from real distances.
remove_buffers

# Round a length up to a whole number of pitches.
proc snap_up {length pitch} {
  return [expr {ceil($length / $pitch - 1e-9) * $pitch}]
}

# core outline, macros and pins of the block
source flow/$block/floorplan.tcl
odb::dbDoubleProperty_create [ord::get_db_block] synth_area_um2 [expr {$cell_area + $macro_area}]

# taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/$block/pdn.tcl

# stop here on a bad constraint, macro or supply
check_constraints
check_macros $macro_orientations
check_supplies

report_design_area
write_db $out_dir/2_floorplan.odb
