# Small database for the utilization, channel and SLVT checks: four lsu_bank boxes in a
# column and unconnected buffers, with the core sized for a chosen utilization.
# CASE_FOLDER, CASE_UTILIZATION, CASE_SLVT (share of SLVT buffers), CASE_GAP (um between banks)
source flow/lib/platform.tcl
set folder $::env(CASE_FOLDER)
set utilization $::env(CASE_UTILIZATION)
set slvt_share $::env(CASE_SLVT)
set gap $::env(CASE_GAP)
file mkdir $folder

# a bank stand-in of 20 x 8 um with no pins
set bank_width 20.0
set bank_height 8.0
set handle [open $folder/lsu_bank.lef w]
puts $handle "VERSION 5.7 ;\nMACRO lsu_bank\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $handle "  SIZE $bank_width BY $bank_height ;\nEND lsu_bank\nEND LIBRARY"
close $handle

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $folder/lsu_bank.lef

# Core: the column with a micron to spare on each side, rounded up to rows and sites. The
# buffers (0.0729 um2 each) fill the rest to the chosen utilization.
set margin 2.16
set core_width [expr {ceil(($bank_width + 2.0) / 0.054) * 0.054}]
set core_height [expr {ceil((4 * $bank_height + 3 * $gap + 2.0) / 0.27) * 0.27}]
set free_area [expr {$core_width * $core_height - 4 * $bank_width * $bank_height}]
set buffers [expr {int(round($utilization * $free_area / 0.0729))}]
set slvt_buffers [expr {int(round($slvt_share * $buffers))}]

set handle [open $folder/layout_case.v w]
puts $handle "module layout_case ();"
for {set index 0} {$index < 4} {incr index} {
  puts $handle "  lsu_bank u_bank$index ();"
}
for {set index 0} {$index < $buffers} {incr index} {
  set flavour [expr {$index < $slvt_buffers ? "SL" : "R"}]
  puts $handle "  BUFx2_ASAP7_75t_$flavour u_buffer$index ();"
}
puts $handle "endmodule"
close $handle
read_verilog $folder/layout_case.v
link_design layout_case

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$margin + 1.08 + $index * ($bank_height + $gap)}]
  place_macro -macro_name u_bank$index -location [list [expr {$margin + 1.08}] $y] -orientation R0
}
puts [format "layout_case: core %.2f x %.2f um, %d buffers, %d SLVT, banks %.1f um apart" \
  $core_width $core_height $buffers $slvt_buffers $gap]
write_db $folder/layout_case.odb
