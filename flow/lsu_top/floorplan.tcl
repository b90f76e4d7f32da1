# lsu_top floorplan: bank column, history buffer, PC table and pins by edge

# bank column on the east edge, bank 0 at the south, with the fabric buffer strip east of it
set bank_master [[ord::get_db] findMaster lsu_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set fabric_strip 6.0
# A bank's origin sits on a multiple of 0.192 um, so that its M4 and M6 pins stay on the
# top's tracks.
set bank_pitch [snap_up [expr {$bank_height + $bank_channel}] 0.192]
set column_height [expr {3 * $bank_pitch + $bank_height}]
set core_height [snap_up [expr {$column_height + 0.192}] 0.27]

# The top strip west of the column holds the top's SRAMs and its own cells, grown to their
# routed area. The banks' area is not part of it. The strip carries more wire per cell than
# the bank: on the clean build of commit 63283c8 its rows held 60% of cells and 877 mm of
# routed wire, 75 um per um2 of cells against the bank's 51, and the router still left
# 11,747 markers after three iterations. Its rows are sized for about 48% once routed, which
# brings the wire per um2 of core down to the bank's.
set strip_utilization 0.45
set bank_count [llength [get_cells -filter "ref_name == lsu_bank"]]
set macro_area [expr {$macro_area - $bank_count * $bank_width * $bank_height}]
set strip_area [expr {$cell_area * $routed_growth / $strip_utilization + $macro_area}]
set strip_width [snap_up [expr {$strip_area / $core_height}] 0.054]
set core_width [snap_up [expr {$strip_width + $bank_width + $fabric_strip}] 0.054]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: strip %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $strip_width $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set column_x [expr {$core_right - $fabric_strip - $bank_width}]

# banks, u_bank0 to u_bank3 from south to north
set banks [lsort [lmap cell [get_cells -filter "ref_name == lsu_bank"] {get_full_name $cell}]]
if {[llength $banks] != 4} {
  error "floorplan: expected four lsu_bank, found [llength $banks]"
}
set bank_y {}
foreach bank $banks {
  set y [expr {[snap_up $core_bottom 0.192] + [llength $bank_y] * $bank_pitch}]
  lappend bank_y $y
  place_macro -macro_name $bank -location [list $column_x $y] -orientation R0
}

# Soft blockages keep global placement out of the fabric strip and the channels between
# banks. Logic placed there hangs on nets that cross the banks, and their repair buffers
# land over a bank, out of reach of detailed placement. Detailed placement ignores soft
# blockages, so the fabric ports' buffers still go into the strip.
create_blockage -soft -region [list [expr {$column_x + $bank_width}] $core_bottom $core_right $core_top]
foreach y [lrange $bank_y 0 end-1] {
  create_blockage -soft -region [list $column_x [expr {$y + $bank_height}] \
    [expr {$column_x + $bank_width}] [expr {$y + $bank_pitch}]]
}

# History buffer: the two data macros and the metadata macro stacked mid-height, 16 um in
# from the west core edge, pins facing west to the register-file staging registers. In run
# F1 a 10 um channel held the read data's hold buffers at 75% and overflowed.
set history_x [expr {$core_left + 16.0}]
set history_data [lsort [lmap cell [get_cells -filter "ref_name == fakeram_256x128"] {get_full_name $cell}]]
set history_meta [lmap cell [get_cells -filter "ref_name == fakeram7_256x32"] {get_full_name $cell}]
set history_gap [expr {2 * $macro_halo}]
set stack_height [expr {2 * 84.0 + 42.0 + 2 * $history_gap}]
set y [snap_up [expr {$core_bottom + ($core_height - $stack_height) / 2}] 0.27]
set history_bottom $y
foreach macro [concat $history_data $history_meta] {
  place_macro -macro_name $macro -location [list $history_x $y] -orientation R0
  set height [ord::dbu_to_microns [[[[ord::get_db_block] findInst $macro] getMaster] getHeight]]
  set y [snap_up [expr {$y + $height + $history_gap}] 0.27]
}
set history_top $y

# PC table: both macros beside dispatch in the north part of the strip, pins facing west,
# each centred under a pair of M8 straps (pdn.tcl), which start 2.0 um above the core edge
# and span 4.8 um.
set pc_macros [lsort [lmap cell [get_cells -filter "ref_name == fakeram7_64x25"] {get_full_name $cell}]]
set pc_master [[[ord::get_db_block] findInst [lindex $pc_macros 0]] getMaster]
set pc_width [ord::dbu_to_microns [$pc_master getWidth]]
set pc_height [ord::dbu_to_microns [$pc_master getHeight]]
set pair [expr {int(($core_height - 30.0) / $upper_strap_pitch)}]
set pair_centre [expr {$core_bottom + 2.0 + 2.4 + $pair * $upper_strap_pitch}]
set pc_x [expr {$history_x + 16.72 + 20.0}]
foreach macro $pc_macros {
  set y [snap_up [expr {$pair_centre - $pc_height / 2}] 0.27]
  place_macro -macro_name $macro -location [list $pc_x $y] -orientation R0
  set pair_centre [expr {$pair_centre - $upper_strap_pitch}]
}

# Pins. West: issue in the north part, register file beside the history buffer, refetch at
# the south end. North, above the strip: TLB, AXI4-Lite, clocks and resets. East: each
# bank's fabric port beside its bank. South: scan.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set strip_right [expr {$column_x - 2.0}]
set_io_pin_constraint -pin_names [port_names {issue_*}] \
  -region left:[expr {$history_top}]-[expr {$core_top}]
set_io_pin_constraint -pin_names [port_names {rf_*}] \
  -region left:[expr {$history_bottom}]-[expr {$history_top}]
set_io_pin_constraint -pin_names [port_names {refetch_*}] \
  -region left:[expr {$core_bottom}]-[expr {$history_bottom}]
set_io_pin_constraint -pin_names [port_names {tlb_* axi_* clk rst_n aclk aresetn}] \
  -region top:[expr {$core_left}]-[expr {$strip_right}]
foreach bank $banks y $bank_y {
  set index [string index $bank end]
  set_io_pin_constraint -pin_names [port_names l1_${index}_*] \
    -region right:[expr {$y}]-[expr {$y + $bank_height}]
}
set_io_pin_constraint -pin_names [port_names {scan_*}] \
  -region bottom:[expr {$core_left}]-[expr {$strip_right}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
