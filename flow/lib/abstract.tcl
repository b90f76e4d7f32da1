# Views of a hardened block for the level above: LEF, SDC, or Liberty at one corner a session

source flow/lib/open.tcl
set stage $::env(STAGE)
read_db $out_dir/$stage.odb
file mkdir $out_dir/views

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef
  exit
}

# The timing view leaves out the clock port's driving cell (see lsu_electrical), so the
# level above does not count it twice. One corner is loaded, so each view keeps its own
# clock-to-output.
set ::lsu_timing_view [expr {$::env(VIEW) eq "lib"}]
# Clocks are propagated from the clock tree stage on, so that the view's arcs carry the
# bank's own tree. Written with ideal clocks from the global-route database, the setup arc
# of l1_rsp_tag[4] read 451 ps against 130 ps with the tree propagated.
set routed [file exists $out_dir/$stage.spef]
if {$routed || [regexp {^(4_|5_|final)} $stage]} {
  set ::clock_tree_built 1
}
read_constraints $sdc_func
set_rc
if {$routed} {
  read_spef $out_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

if {$::env(VIEW) eq "sdc"} {
  write_sdc -no_timestamp $out_dir/views/$design.sdc
  exit
}
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out_dir/views/${design}_$corner.lib

# Mean clock arrival at the registers from the clock port (ps), which the level above
# advances the block's clock pin by. The view's clock tree paths give only their extremes.
# With no driving cell, as in the view, bank run 11 gave 298.2 ps at slow, and 297.6 ps
# from the pin with a BUFx12 beside it, as the top's trunk has.
set handle [open $out_dir/views/${design}_$corner.insertion w]
puts $handle [format %.1f [mean_clock_arrival clk]]
close $handle
